Sign-off 2
==========

Signoff-2 is the whole ``signoff run signoff/pilaster_icu.toml -j 6
--record`` on the frozen design, with both modes at SS, TT and FF. It is the
run that ``runs/signoff.csv`` records. The verdict is ``SIGNOFF OPEN``: 23
checks pass, and every check that fails is on signoff/pending.

The eco stage (eco-1) gave each constant pin its own tie cell on the routed
database of route-1, and its detailed route stopped with::

    [ERROR DRT-1231] Pin u_atom.g_queue\[0\].slot_q\[45\]$_DFF_P_/SE does not have access point

The pin belongs to a flop that the stage did not touch. The finish stage
(finish-3) therefore read the routed database of route-1 unchanged, so this
GDS is that of finish-2 with the same figures, and the tie net stays as it
was. The flow now gives each constant pin its own tie cell at placement
(``flow/place.tcl``), which leaves the eco stage nothing to route.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause or figure
   * - lock, size, design, structure, bench, placement, equiv, coverage,
       grid, lvs, power, gatesim, crossings, parasitics, corners, macros,
       mutants, drc, exceptions, constrained, sdc, ir, routing
     - pass
     - gatesim 24 of 24, mutants 29 of 30 and 19 of 20, routing 6 of 6
   * - electrical
     - open
     - slew on the one tie net ``scan_tie_7``, 4.49 ns at 67 pins
   * - slack
     - open
     - setup ``func`` SS -123.2 ps, 2,519 of 35,374 endpoints, TNS -63.2 ns
   * - rtl
     - open
     - 3,538 of 16,967 registers differ, 423 RTL registers unpaired (the
       atom unit's product registers), 562 RAM inputs
   * - clocks
     - open
     - clock pin slew at TT 93.2 ps, 598 of 16,732 pins
   * - goals
     - open
     - ``bench_step_cycles`` 6,534 against the locked 6,144

The routing check had found spacing markers in its first tile pass during
signoff-1. A check of one 40 by 40 um box of the routed database with the
router's checker at two tile sizes (17 and 13.1 um) gave 31 and 20 markers,
and no marker of one size overlapped a marker of the same rule and layer at
the other. Signoff-2's routing check, which keeps only markers that show at
all three of its tile sizes, passed with none. It was the last check to end,
46 minutes into the run.

Worst slack by mode and corner (ns, from sign-off's reports)::

    func  SS setup -0.1232  hold 0.0056
    func  TT setup  0.0951  hold 0.0063
    func  FF setup  0.1400  hold 0.0023
    shift SS setup  0.5324  hold 0.0056
    shift TT setup  0.6143  hold 0.0063
    shift FF setup  0.6560  hold 0.0023

Recorded figures (``runs/signoff.csv``): 111,218 synthesized cells, die
44,162.7 um2, core 42,354.3 um2, 16,923.9 um2 of cells, 856,892 um of wire,
109.7 mW, 88,281 timed endpoints. The check lines are in
``runs/excerpts/signoff_2_summary.txt``.
