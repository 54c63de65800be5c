Layout with the clock leaves split on the routed extraction (layout-17)
=======================================================================

Two layouts missed the clock pin slew limit of 60 ps at TT on one clock gate
each: 61.5 ps in signoff-15 (leaf limit 60 ps at SS on placement estimates)
and 66.0 ps in signoff-16 (55 ps). In both, the failing gate was an ICGx5
with about 30 flops whose far flops are reached through lower-metal wire
that the clock tree stage's estimate, with M5's resistance, does not see
(``layout_16.rst``). A tighter limit on the estimate does not bound the
routed slew, so the third attempt judges the leaves where the wire is known.

Method
------

At commit ``a107af6`` the eco stage, after its clock trim on the extraction
of ``route.odb``, reads the clock pin slew of every clock gate's flops at SS
and splits each gate over 64 ps (``split_slow_leaves`` in
``flow/clock_trim.tcl``):

- the flops are cut in two halves along the longer side of their box;
- the gate keeps the half nearer to it, and a new gate of the same cell on
  the same clock, enable and test enable drives the other half from its
  centroid;
- both halves get new nets, which the incremental global route and the
  stage's detailed route then route.

64 ps at SS leaves room for the reroute: the gate at 74.9 ps on this
extraction read 61.5 ps at TT in signoff-15, and the one at 76.6 ps read
66.0 ps in signoff-16. The split comes before the stage's repairs, so that
they time the new arrivals. The split nets have no global route yet, so the
repair session estimates from placement when there is a split, and appends
the split nets' estimates to a copy of the extracted SPEF for each corner,
because ``read_spef`` drops the estimate of every net that it does not hold.

Trials on a copy of layout-16's ``route.odb``
---------------------------------------------

Each trial ran the eco stage's repair session on a hard-linked copy of
layout-16's ``route.odb`` and its extraction.

.. list-table::
   :header-rows: 1

   * - order in the session
     - result
   * - split before the incremental global route starts
     - ``estimate_parasitics -global_routing`` stopped with EST-0005 (run
       global_route before estimating), since the new nets have no route
   * - split after the first global-route estimate and ``read_spef``, the
       incremental route ended and started again, estimated again
     - the split nets read no wire (20.7 ps at the flops), and
       ``repair_design`` stopped with EST-0104 (inconsistent parasitics state)
   * - split inside the incremental global route before any estimate, the
       route ended and started again, then estimated
     - the estimate gave the split nets wire (29.9 to 36.0 ps at SS),
       ``read_spef`` then dropped it (20.7 ps, ``report_net`` gives 0 wire
       capacitance), and ``repair_design`` stopped with RSZ-0074 on a net
       the split did not touch
       (``u_atom.g_accumulate[2].u_slice.sum_second[30]``, a global route
       that reaches 2 of its 4 pins)
   * - split inside the incremental global route, a placement estimate
       written to SPEF, then the global-route estimate
     - EST-0005 again
   * - split inside the incremental global route, placement estimate only,
       the split nets appended to the extracted SPEF
     - the halves read 26.6 to 35.8 ps at SS, ``repair_design`` and
       ``repair_timing`` ran (the method above)

``leaf_spef`` stops on a SPEF whose delimiters differ and on a net that the
estimate lacks (both tried on small files); the first trial of the merge
stopped on the estimator's other units (ps, fF, kohm), which it now scales.
A scratch probe session (not kept in the tree) on the same copy timed the
split's effect before the repairs: the 153 flops behind the split gates
arrive 0.8 to 18.5 ps earlier at SS on the placement estimate, hold at FF falls from +8.2 to +5.6 ps, and
setup at SS is unchanged (-69.2 ps before the repairs). The next slowest
leaf is ``u_atom.u_fifo.g_slot[2].u_gate.u_cell_clone_6`` at 63.3 ps.

Run
---

``make views`` in a copy of layout-16's build at ``a107af6``, started at
16:58 UTC with eight flow threads. Synthesis to detailed route are those of
layout-16, kept by their keys; the eco stage and everything after it ran
anew. The eco stage took 118 minutes: extraction 1.0, repair 12.7 (trim of
11 leaves to 32.5 ps of skew on the extraction, 5 gates split, 362 new or
resized cells, 1,110 nets to route again) and three route sessions of 33.2,
33.2 and 34.9 minutes. The first two stopped with DRT-1231 on scan inputs
that the ECO had not touched (``_010995_`` at
``g_lane[5].u_lane.u_mul.product[19]``, then ``_002350_``, the net that
stopped layout-16's first route session); the third routed with 0
violations. The lines (``runs/excerpts/layout_17_stages.txt``)::

    LEAF gates over 64.0 ps at SS: 5
    LEAF split g_lane\[5\].u_lane.u_clock_gate.u_cell_clone_38 ICGx5_ASAP7_75t_SL: 76.6 ps at SS, 15 flops kept and 15 moved to ..._clone_38_leaf
    ECO after func slow setup worst_slack_ps -51.3 tns_ps -2844.9
    ECO after func fast hold worst_slack_ps 2.9 tns_ps 0.0
    ECO after clock_pin_slew_ps 63.3 below u_atom.u_fifo.g_slot\[2\].u_gate.u_cell_clone_6
    VT_ECO round 1 candidates 714
    VT_ECO after slow setup_ps 5.0 hold_ps 15.1 tns_ps 0.0
    LEAKAGE swapped 22287 taken_back 980
    FINISH slow setup worst_slack_ps 5.0 tns_ps 0.0
    FINISH fast hold worst_slack_ps 3.5 tns_ps 0.0

After routing, no clock leaf reads over 63.3 ps at SS on the eco stage's
extraction, against 76.6 ps before the split. Setup at SS after the eco
stage is 26 ps worse than in layout-16 (-51.3 against -25.0 ps). The likely
cause is that its repairs read the touched nets on placement estimates
(not traced path by path); the vt_eco stage
then took it to +5.0 ps with 714 threshold swaps (258 in layout-16), and the
leakage stage swapped 22,287 cells to slower thresholds (980 taken back),
ending at 1.282 mW of standard-cell leakage at SS in the Liberty sum
(1.277 mW in layout-16). The vt_eco, leakage and finish stages took 11, 16
and 7 minutes, the views 20.

Sign-off
--------

``signoff run signoff/pilaster_icu.toml -j 10 --record`` (signoff-17, 38
minutes, beside the own checks) ended ``SIGNOFF FAIL pilaster_icu (not
signed off): 26 passed; failed: clocks; open: goals``. Every clock item
passed, with clock pin slew at TT 50.7 ps against 60 (worst pin
``g_lane[0].u_lane.t2_q[0]``, 0 of 17,012 over), and the two pending rows
for clock slew failed because nothing failed under them::

    fail pending/slew/func/TT: nothing fails under the pending row pilaster_icu*:clocks:slew/func/TT: remove the row

The rows were taken out of ``tb/pending``, and
``signoff run signoff/pilaster_icu.toml -j 14 --record`` (signoff-17b, 40
minutes) on the same build ended::

    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN pilaster_icu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of signoff-17b equals that of signoff-17 in the table below
(``runs/excerpts/layout_17_signoff.txt``). The layout is complete but not
signed off: the step-cycle goal is the one open item, listed in
``tb/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-17
     - signoff-16
   * - clock pin slew at TT
     - 50.7 ps, 0 pins over
     - 66.0 ps, 13 pins over
   * - setup at SS, TT, FF (ps)
     - +4.5 (``force_data[83]`` into ``u_seq.skid_data[83]``), +93.8, +138.5
     - +4.4, +93.0, +137.2
   * - hold at SS, TT, FF (ps)
     - +15.0, +8.5, +3.5 (``g_lane[4].u_lane.pass_q[2]`` into ``pass_q[0]``)
     - +16.0, +8.6, +3.5
   * - port skew at SS, mean arrival at SS and FF
     - 13.7 ps, 284.5 ps, 188.1 ps
     - 13.6 ps, 284.4 ps, 188.0 ps
   * - power at TT, workload run
     - 112.2 mW
     - 112.2 mW
   * - IR drop VDD, VSS
     - 1.62%, 1.50%
     - 1.62%, 1.50%

Own checks, run by hand beside signoff-17 on this build, all passed:
``make clock_report`` (skew 34.6 ps, insertion 322.6 ps at SS),
``make check_floorplan``, ``scripts/scan_shift.sh`` (8 chains of 2,126 and
2,127 flops), ``scripts/vt_share.py`` (SLVT 4.86% of 122,027 cells),
``make port_insertion``, ``scripts/reset_xcheck.sh --netlist`` (90 edges, no
X) and ``scripts/check_views.sh --modes func,shift --rst-bound`` (372
checks). ``make signoff`` was not run as one command.

The clock pin slew limit is met at the third attempt. What was not checked:
the split halves are judged only on placement estimates inside the flow, and
the TT slew of every leaf rests on sign-off alone; a leaf at 60 to 64 ps at
SS would not be split (the worst, 63.3 ps at SS, read under 51 ps at TT).
Hold at FF stays at +3.5 ps, below the 6 ps kept for chip-level timing.
