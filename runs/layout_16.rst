Layout with the 55 ps leaf limit and the SDC read after the parasitics (layout-16)
==================================================================================

Sign-off run signoff-15 failed clock pin slew at TT on one ICGx5 of lane 4,
and read setup at SS 4.4 ps below the flow's timer on the force port
(``layout_15.rst``). Commit ``701d841`` changes the flow for both:

- The clock tree stage's trim takes no leaf size whose sink slew passes
  55 ps at SS on its estimates (60 ps before). Over the 813 leaves of
  layout-15 the routed sink slew at SS was a median 1.03 and at most 1.27
  times the estimate of ``cts.odb`` on clock gates (a probe that times both
  databases at SS with the slow corner alone), and 55 x 1.27 is about 70 ps
  at SS, 57 ps at TT. A gate that misses the limit at every size is split,
  as before.
- The global route, eco, vt_eco, leakage and finish stages read the SDC
  after the parasitics, so that the register from which the port budgets
  count is the one that sign-off picks.

Run
---

``make views`` in the project's build at ``701d841``, started at 06:35 UTC
with eight flow threads. Synthesis to placement are those of layout-14 (and
layout-15), kept by their keys. The clock tree stage took about 35 minutes,
twice cts-15's, because each split times both gates again at every size.
Its lines (``runs/excerpts/layout_16_cts.txt``)::

    CTS split gates 11
    CTS trim round 0 target_ps 312.4 pads 719
    CTS ram target_ps 312.4 worst_error_ps 16.8
    CTS slow setup worst_slack_ps -21.6 tns_ps -111.9
    CTS slow hold worst_slack_ps 26.1 tns_ps 0.0
    CTS fast hold worst_slack_ps 9.8 tns_ps 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - layout-16
     - cts-15 (layout-15)
   * - gates split at the trim
     - 11
     - 1
   * - leaves left untrimmed
     - 0
     - 0
   * - setup at SS, hold at FF after the tree
     - -21.6 ps, +9.8 ps
     - -22.8 ps, +9.8 ps

Global route with its hold repair then took about 37 minutes
(``runs/excerpts/layout_16_groute.txt``). With the SDC read after the
estimated parasitics, hold at FF reads -4.0 ps before the repair, where
layout-15's stage read +3.1 ps with the SDC read first, and the repair
brings it to +17.5 ps::

    GROUTE routed fast hold worst_slack_ps -4.0 tns_ps -7.3
    GROUTE repaired slow setup worst_slack_ps -52.2 tns_ps -22926.5
    GROUTE repaired slow hold worst_slack_ps 39.7 tns_ps 0.0
    GROUTE repaired fast hold worst_slack_ps 17.5 tns_ps 0.0

Among the split gates are the lane-4 gate that failed in signoff-15
(``u_cell_clone_56``) and the lane-3 gate that routed to 68.3 ps at SS in
layout-15.

Detailed route took 66 minutes (0 violations, peak 40.8 GB). The eco stage
took 84 minutes: extraction, repair (12 minutes; the clock trim changed 11
leaves and brought the skew on the extraction from 47.0 to 32.5 ps, 418 new
or resized cells, 1,245 nets to route again) and two route sessions (34 and
35 minutes; the first stopped with DRT-1231 on a scan input that the ECO had
not touched, ``_002350_``). The vt_eco stage took 8 minutes (258 swaps), the
leakage stage 14 (22,050 swaps, 913 taken back), the finish stage 6 and the
views 21. The stage lines (``runs/excerpts/layout_16_stages.txt``)::

    ECO before func slow setup worst_slack_ps -63.0 tns_ps -9971.0
    ECO before func fast hold worst_slack_ps 8.9 tns_ps 0.0
    ECO after func slow setup worst_slack_ps -25.0 tns_ps -188.6
    ECO after func fast hold worst_slack_ps 3.8 tns_ps 0.0
    VT_ECO after slow setup_ps 5.0 hold_ps 16.3 tns_ps 0.0
    VT_ECO after fast setup_ps 138.6 hold_ps 3.5 tns_ps 0.0
    LEAKAGE after liberty_leakage_ss_nw RVT 230856.4 LVT 173367.8 SLVT 872646.4 total 1276870.6
    FINISH slow setup worst_slack_ps 5.0 tns_ps 0.0
    FINISH fast hold worst_slack_ps 3.5 tns_ps 0.0

Clock pin slew after routing
----------------------------

A probe timed every clock leaf of ``route.odb`` at SS (slow corner alone)
on the eco stage's extraction of it (``reports/eco_route.spef``). Of 823
leaves, 5 read over 64 ps and 23 over 60 ps at their slowest flop. The worst
is ``g_lane[5].u_lane.u_clock_gate.u_cell_clone_38``, an ICGx5 with 30 flops
in an 11.1 x 12.2 um box: 56.4 ps at its own output and 76.6 ps at the flop
in the far corner of the box (8.5 fF of wire, 21.9 fF in all). In
layout-15 the gate that failed sign-off read 74.9 ps at SS on this
extraction and 61.5 ps at TT in sign-off, so this layout is expected to
miss the clock pin slew limit again, on that gate, and the 55 ps leaf
limit of the clock tree stage on placement estimates does not hold after
routing: the far flops of a 30-flop box are reached through resistive
lower-metal wires that the estimate with M5's resistance does not see.
The table gives the five worst leaves (``runs/excerpts/layout_16_leaves_route.txt``, written by ``scripts/leaf_slew_probe.tcl``).

.. list-table::
   :header-rows: 1

   * - clock gate
     - flops
     - SS slew, routed and extracted (ps)
   * - ``g_lane[5]...u_cell_clone_38`` (ICGx5)
     - 30
     - 76.6
   * - ``g_lane[0]...u_cell_clone_57`` (ICGx5)
     - 30
     - 71.9
   * - ``g_lane[2]...u_cell_clone_31`` (ICGx5)
     - 31
     - 65.4
   * - ``g_lane[0]...u_cell_clone_56`` (ICGx5)
     - 31
     - 65.1
   * - ``g_lane[1]...u_cell_clone_20`` (ICGx5)
     - 31
     - 64.4

Sign-off (signoff-16)
---------------------

``signoff run signoff/pilaster_icu.toml -j 10 --record`` on the finished
layout, 24 minutes, beside the own checks (started by hand, not as one
``make signoff``): ``SIGNOFF FAIL``, 26 checks passed, ``goals`` open (step
cycles, pending), ``clocks`` failed on clock pin slew at TT: 66.0 ps against
60 on 13 of 17,012 pins, every one behind
``g_lane[5].u_lane.u_clock_gate.u_cell_clone_38``, the gate that the probe
above read at 76.6 ps at SS (``runs/excerpts/layout_16_signoff.txt``). The
55 ps leaf limit on estimates therefore missed the limit, by more than the
60 ps limit of layout-15 did (61.5 ps on 4 pins): the miss is set by the
routed wire inside one gate's box, which the estimate does not see, and
not by the size of the limit. The rows ``clocks:slew/func/TT`` and
``clocks:slew/shift/TT`` now stand in ``tb/pending`` with this figure.

Sign-off run signoff-16b (``signoff run signoff/pilaster_icu.toml -j 6``,
32 minutes) on the same build with those rows in ``tb/pending`` ended
``SIGNOFF OPEN pilaster_icu (not signed off): 27 passed; open: clocks,
goals``, with the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-16
     - signoff-15
   * - setup at SS, TT, FF (ps)
     - +4.4 (``force_data[26]`` into ``u_seq.head_data[26]``), +93.0, +137.2
     - +0.6, +89.4, +133.9
   * - hold at SS, TT, FF (ps)
     - +16.0, +8.6, +3.5 (``g_lane[4].u_lane.pass_q[2]`` into ``pass_q[0]``, scan input)
     - +17.9, +12.1, +5.3
   * - clock pin slew at TT
     - 66.0 ps, 13 pins over
     - 61.5 ps, 4 pins over
   * - port skew at SS
     - 13.6 ps
     - 11.9 ps
   * - power at TT, workload run
     - 112.2 mW
     - 112.0 mW
   * - IR drop VDD, VSS
     - 1.62%, 1.50%
     - 1.62%, 1.50%

With the SDC read after the parasitics, setup at SS in sign-off (+4.4 ps)
is now within 0.6 ps of the flow's timer (+5.0 ps), where layout-15 read
+0.6 against +5.0. Hold at FF fell to +3.5 ps, as the flow's timer read it
(the vt_eco stage keeps 6 ps at FF where it can; this path is a scan input
of lane 4).

Own checks, run by hand beside sign-off on this layout, all passed:
``make clock_report`` (skew 33.8 ps, insertion 322.7 ps at SS),
``make check_floorplan``, ``scripts/scan_shift.sh``, ``scripts/vt_share.py``
(SLVT 4.81% of 122,028 cells), ``make port_insertion`` (mean arrival 188.0 ps
at FF), ``scripts/reset_xcheck.sh --netlist`` (90 edges, no X) and
``scripts/check_views.sh --modes func,shift --rst-bound``.

Next attempt
------------

A third attempt judges the leaves on the routed and extracted parasitics:
the eco stage splits every clock gate whose flops read more than 64 ps at
SS on the extraction of ``route.odb`` (in layout-16 the gate at 76.6 ps
read 66.0 ps at TT in sign-off, in layout-15 one at 74.9 ps read 61.5 ps),
before its repairs. It is not in this commit's flow. Its repair session,
tried on a copy of layout-16's ``route.odb``, found the five gates over
64 ps at SS and split each into two gates of 15 or 16 flops, but the new
nets read no wire on the incremental global route (20.7 ps at the flops)
and ``repair_design`` then stopped with EST-0104 (inconsistent parasitics
state), also with the incremental global route ended and started again
after the split.

That attempt is run layout-17 (``layout_17.rst``).
