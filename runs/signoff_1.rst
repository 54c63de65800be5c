Sign-off 1
==========

Signoff-1 is the first whole ``signoff run signoff/pilaster_icu.toml -j 10
--record`` on the routed design (finish-2 GDS and database, synthesized
netlist of the frozen RTL), with both modes, ``func`` and ``shift``, at SS,
TT and FF. Patience 8.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause or figure
   * - lock, size, design, bench, coverage, mutants, equiv
     - pass
     - 111,227 synthesized cells; 29 of 30 and 19 of 20 mutants
   * - placement, macros, grid, drc, lvs, power, parasitics, corners
     - pass
     - antenna N/A (the kit has no antenna rules)
   * - structure
     - fail, then pass in fix-1
     - ``test_mode`` is unread (reserved test input), now listed under allow
   * - crossings
     - fail, then pass in fix-1
     - the reset crossing in ``shift`` had no entry of its own
   * - gatesim
     - fail, 2 of 24
     - from all ones or a random start, the bench took ``pos_valid`` at
       cycle 2, before the synchronizer had closed the ports; the bench now
       ignores transfers until three edges after ``rst_n`` first falls
   * - rtl
     - fail, 4 of 6
     - register names of the atom unit's two-dimensional product registers
       differ between the netlist and the RTL (3,236 unpaired)
   * - electrical
     - fail, 7 of 13
     - one TIELOx1 drives 67 pins across the die (net ``scan_tie_7``), 4.49
       ns slew at ``g_lane[0].u_lane.late_mantissa_q[19]/D``
   * - clocks
     - fail, 8 of 10
     - clock pin slew at TT 93.2 ps (60 allowed), 598 of 16,732 pins, below
       gate clones whose flop groups are split by count and not by spread
   * - sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail, 35 of 36
     - setup ``func`` SS -123.2 ps, 2,519 endpoints, from
       ``u_atom.mul_select`` into the merge-buffer entries

Fix-1 ran ``--only gatesim,structure,crossings`` after the bench and
configuration fixes: gatesim 24 of 24, structure 7 of 7, crossings 6 of 6.

Worst slack by mode and corner (ns, from sign-off's reports)::

    func  SS setup -0.1232  hold 0.0056
    func  TT setup  0.0951  hold 0.0063
    func  FF setup  0.1400  hold 0.0023
    shift SS setup  0.5324  hold 0.0056
    shift TT setup  0.6143  hold 0.0063
    shift FF setup  0.6560  hold 0.0023

The ``shift`` setup figures are those of the reset pin's maximum-delay path,
which is the tightest there at 5 ns.

Paths that touch the SRAM macros rest on their typical-only views derated by
10%, so their figures are estimates.
