Sign-off run signoff-7: SIGNOFF PASS
====================================

Signoff-7 is one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``
from a clean checkout of commit ``1be553c`` (RTL ``7dd54d8``), the commit
that adds the threshold ECO stage (``vt_eco_7.rst``) and removes the last
pending row. The locked limits were present beside the checkout, so
sign-off's ``lock`` check compared them. It started at 18:46 and ended at
20:26, 100 minutes in all.

Build reuse
-----------

The checkout is the clone of the release run signoff-6, moved to
``1be553c`` by ``git pull``, with that run's build folder. ``make`` keys each
stage on the content of its inputs (``stage_key`` in ``flow/flow.mk``), not
on dates. For ``1be553c`` the keys of synthesis, floorplan, scan swap, power
grid, placement, clock tree, global route, detailed route and eco equal the
stamps that signoff-6 wrote when it built those stages from an empty folder
from commit ``29d8a39``; the files that feed them did not change between
the two commits. Those nine stages were therefore reused, and the run
built the new ``vt_eco`` stage, finish, views, the whole sign-off run and the
own checks. A run of every stage into an empty build folder has not been
made from ``1be553c``; on this machine it takes about 6 hours 15 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis to eco
     - reused (signoff-6)
     - 114,079 cells; routed with 0 violations; the eco stage's report:
       setup at SS -16.8 ps, hold FF +2.2 ps
   * - vt_eco
     - 11.6 min
     - 198 cells to SLVT, 19 slowed by one step; the stage's timer: setup
       at SS +5.0 ps, hold SS +13.7, FF +6.0 ps, 0 slew and cap misses
   * - finish (fill, GDS, extraction)
     - 8.0 min
     - the finish stage's timer: setup SS +5.0, FF +129.5 ps; hold SS
       +13.7, FF +6.0 ps
   * - views
     - 16 min
     - LEF, netlist, SPEF at SS and FF, SDC of both modes, four Liberty
       models
   * - sign-off run
     - 47 min
     - ``SIGNOFF PASS``, see below
   * - own checks
     - 18 min
     - all pass, see below

Verdict
-------

``SIGNOFF PASS pilaster_icu: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The check lines are in
``excerpts/signoff_7_summary.txt``. ``--record`` wrote the run's 14 main
figures to ``runs/signoff.csv``; against signoff-6 only setup slack
(-0.016843 to +0.002957 ns), hold slack (+0.002167 to +0.006002 ns) and
power (112.697 to 112.703 mW) changed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - signoff-7
     - sign-off's item
   * - setup ``func`` SS, TT, FF
     - +3.0 ps (``force_data[5]`` into ``u_seq.head_data[5]``), +85.7,
       +129.3 ps
     - ``slack``
   * - hold ``func`` and ``shift`` SS, TT, FF
     - +13.7, +9.0, +6.0 ps (FF: ``u_atom.product_carry[16]`` into the
       scan input of ``u_atom.product_sum[15]``)
     - ``slack``
   * - setup ``shift`` SS
     - +529.3 ps
     - ``slack``
   * - clock pin slew at TT
     - 57.6 ps, 0 of 17,012 pins over
     - ``clocks``
   * - port registers from the mean arrival, SS, TT, FF
     - 16.4, 16.6, 16.0 ps (at most 44.5); mean 283.6, 225.1, 194.1 ps
     - ``clocks``
   * - slew and capacitance
     - 0 pins over; worst slew 0.280 ns at SS, 0.283 ns at FF
     - ``electrical``
   * - routing
     - 0 violations, 0 opens of 122,946 nets, 0 shorts; 867,334 um of wire
     - ``routing``
   * - DRC
     - 0 violations over 258 rules on 92 of 456 windows; 52,238 markers in
       16 rules that stock blocks also break, not judged by sign-off
     - ``drc``
   * - LVS
     - 7 of 7 items; metal and vias traced to the cell pins, no device
       extraction (the kit has no LVS deck)
     - ``lvs``
   * - static IR drop VDD, VSS (estimates)
     - 1.61% (11.3 mV), 1.50% (10.5 mV)
     - ``ir``
   * - power, workload run at TT (estimate)
     - 112.7 mW (leakage 1.45 mW); 65.5 mW in the SRAM macros; 3,122.3 nJ
       over 27,703.9 ns
     - ``power``
   * - area
     - die 44,162.7 um2, 17,047.5 um2 of cells, 122,093 placed cells
     - ``goals``, figures
   * - step of the workload run
     - 6,534 cycles (at most 6,608)
     - ``bench``, ``goals``

Release bars (release-7)
------------------------

``signoff run signoff/pilaster_icu.toml --release -j 12``, on the same
build from the commit that carries this record, then judged the design at
the release bars, where nothing may be open and the ``record`` check
compares the run's figures with ``runs/signoff.csv``. It ended ``SIGNOFF
PASS pilaster_icu: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` in 32 minutes; ``record`` passed 16 of 16 items, and its
figures equal those of signoff-7 (``excerpts/release_7_summary.txt``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion at SS, routed and extracted (``make clock_report``)
     - PASS, skew 35.9 ps (at most 40), insertion 322.0 ps (at most 350),
       17,029 sinks
   * - floorplan and outline (``make check_floorplan``, placed database)
     - PASS, 1.251 to 1, 45.8% of the free area, nine macros as planned
   * - shift through the eight chains (``scripts/scan_shift.sh``)
     - PASS, 2,126 and 2,127 flops, every bit compared
   * - four-state reset on the final netlist (``scripts/reset_xcheck.sh --netlist``)
     - PASS, no X on a control output over 90 edges after reset
   * - SLVT share (``scripts/vt_share.py``)
     - PASS, 18.10% of 122,093 cells (at most 25%; 17.95% in signoff-6)
   * - read-back of the hand-off views (``scripts/check_views.sh``)
     - PASS, 158 checks, every timing arc within 5 ps
   * - clock arrival at the port registers (``make port_insertion``)
     - PASS, 348 registers, mean 273.1 ps at SS and 184.8 ps at FF, 10.5 and
       9.3 ps before the mean of all 17,012 flops

The make target ended with ``SIGN-OFF TARGET: sign-off run and own checks
passed``. The lines are in ``excerpts/signoff_7_own_checks.txt``. The clock,
scan, floorplan and port-arrival figures equal those of signoff-6, since the
stage changes no clock cell, flop order or placement, and
``scripts/layout_picture.sh`` on the final database gave a picture byte for
byte equal to ``runs/routed.png``.

Failed, open or not checked
---------------------------

- Nothing failed, and no pending row is left.
- The stages up to eco were reused from signoff-6's build by their content
  keys (see Build reuse); no single run has built ``1be553c`` from an empty
  folder.
- ``rtl`` passes with 17 of 53,905 compare points resting on 20,000 random
  cycles, not on a proof, and with scan_en and test_mode at 0 only.
- The DRC deck ran on 92 of the die's 456 windows, as sign-off draws them.
- Power and IR drop rest on the typical-only SRAM views and are estimates;
  so is every timing figure of a path through an SRAM macro.
- Antenna rules: the kit has none, so none were checked.
- Flat timing of a chip with 32 copies of the block was not run. The block
  keeps +6.0 ps of hold at FF for it (``vt_eco_7.rst``).
- The worst setup slack, +3.0 ps at SS, is on a force-port input; the
  force array's budget of 578 ps (``constraints/func.sdc``) is met with that
  much to spare.

Tagged commit
-------------

The commit that carries this record is tagged ``v1.1``. From ``1be553c`` to
that commit only ``README.md``, ``doc/``, ``runs/``, ``.ci/run`` and
``scripts/ci_flow.sh`` changed, none of which feeds a stage. Checked out in
this run's clone, the commit that carries this record gave the same twelve
stage keys (synthesis to views, ``stage_key`` in ``flow/flow.mk``) as the
stamps that signoff-7 and signoff-6 wrote, so ``make signoff`` there reuses
every stage of this build.
