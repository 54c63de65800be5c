Sign-off 3
==========

Signoff-3 is the whole ``signoff run signoff/pilaster_icu.toml -j 10
--record`` on the GDS of route-2 (finish-4), with both modes at SS, TT and
FF. It replaces signoff-2 in ``runs/signoff.csv``. The design is the frozen
RTL with the flow of commit ``9ae9278``: a tie cell for each constant pin,
clock gate clones within 30 um, the RAMs aimed at the common clock target
and net names apart from cell names.

The verdict is ``SIGNOFF FAIL``: hold at FF missed on four RAM inputs, which
were not on signoff/pending when the run started. They are listed now, and
every other failing check was already open. A run of the slack check alone
on the same database after the listing (``--only slack``, not a sign-off
run) reported it ``OPEN``, with all three misses on their rows.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2 (route-1)
     - signoff-3 (route-2)
   * - slack, setup ``func`` SS
     - -123.2 ps, 2,519 endpoints, TNS -63.2 ns
     - -116.4 ps, 2,604 endpoints, TNS -68.6 ns
   * - slack, hold ``func`` and ``shift`` FF
     - +2.3 ps
     - -2.3 ps at 4 endpoints (bank 7 RAM inputs from lane 3)
   * - electrical, slew
     - 41 pins at SS, the tie net ``scan_tie_7`` (4.49 ns)
     - 166 pins at SS, the scan enable's clock gate SE pins (0.458 ns)
   * - clocks, clock pin slew at TT
     - 598 pins, 93.2 ps
     - 9 pins, 65.9 ps
   * - rtl
     - 3,538 registers unequal, 423 unpaired
     - 3,570 registers unequal, 431 unpaired
   * - goals
     - 6,534 step cycles against the locked 6,144
     - unchanged
   * - every other check
     - pass
     - pass

The new electrical miss is one net: ``repair_design`` put a BUFx16f on the
scan enable that drives 118 clock gate SE pins (the tree now has 754 gate
clones, against 534 in cts-3), and the slew on it was only repaired on estimated
parasitics, at placement and after the tree. The hold miss comes from the
margin: hold was repaired to +10 ps at global route, and detailed routing
took 12 ps of it (``runs/route_2.rst``).

Worst slack by mode and corner (ns, from sign-off's reports)::

    func  SS setup -0.1164  hold  0.0018
    func  TT setup  0.0968  hold  0.0036
    func  FF setup  0.1389  hold -0.0023
    shift SS setup  0.5270  hold  0.0018
    shift TT setup  0.6095  hold  0.0036
    shift FF setup  0.6516  hold -0.0023

The ``shift`` setup figures are those of the reset pin's maximum-delay path.

The project's own checks on the same database: scan shift through all eight
chains passes (``runs/excerpts/scan_shift_final.txt``), the four-state reset
check on the final netlist passes, the SLVT share is 11.54%, and the clock
report of cts-4 gives 39.7 ps of skew and 323.9 ps of insertion at SS.

Recorded figures (``runs/signoff.csv``): 111,218 synthesized cells, die
44,162.7 um2, core 42,354.3 um2, 17,053.2 um2 of cells, 859,130 um of wire,
112.1 mW, 88,941 timed endpoints. The routing check passed 6 of 6 items and
was the last to end, 45 minutes into the run. The check lines are in
``runs/excerpts/signoff_3_summary.txt``.
