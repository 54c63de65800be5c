Layout of the spare-bank mend with the split clock gate (layout-15, signoff-15)
===============================================================================

Run layout-14 failed sign-off on clock pin slew behind one clock gate of
lane 2 (``layout_14.rst``). The clock tree stage now splits such a gate
(``cts_15.rst``), and three changes to the later stages went into the same
build:

- The ``leakage`` stage between ``vt_eco`` and ``finish`` takes cells that
  do not need their speed to a slower threshold, by the method of release
  1.2's leakage ECO (``leakage_stage_1.rst``). The ECO itself stays outside
  the build.
- The views carry timing models of both modes, ``func`` and ``shift``, with
  the ``rst_n`` bound in the ``rst_n`` setup arc, as release 1.2's ECO views
  did. Each corner, part and mode has a session of its own.
- The stage keys hash the RTL's file names relative to the checkout, so a
  checkout at another path reuses a build.

Build
-----

RTL ``dfe3b26`` and the stage scripts of this commit. The stages ran in the
build folder of layout-14 as follows:

- Synthesis, floorplan, scan swap, power grid and placement are those of
  layout-14, whose scripts did not change.
- The clock tree stage ran in a scratch folder on layout-14's placed
  database (run cts-15), and its ``cts.odb`` went into the build with the
  stage's stamp. Two runs of the stage wrote the same database byte for
  byte.
- ``make views`` ran global route (27 minutes), then, from 02:41 UTC,
  detailed route and the eco stage with eight flow threads.
- That make was stopped once the eco stage's stamp was written. The key
  formula's change then renamed the stamps of synthesis to the eco stage,
  whose inputs had not changed, and ``make -q`` found them up to date. A
  second ``make views`` from 05:19 ran the vt_eco, leakage, finish and view
  stages.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - summary lines
   * - global route with hold repair
     - 27
     - ``GROUTE repaired slow setup worst_slack_ps -52.4``, hold +17.4 FF
   * - detailed route
     - 69.9
     - ``ROUTE drc_violations 0``
   * - eco stage
     - 87.7
     - before -86.2 ps, 434 cells new or resized, 1,302 nets changed, after
       -18.0 ps, hold -5.4 ps at FF; two route sessions (DRT-1231 once)
   * - vt_eco
     - 8.4
     - 256 swaps for setup, 11 for hold; setup +5.1 ps SS, hold +0.7 ps FF
   * - leakage
     - 15.1
     - 21,851 cells to a slower threshold, 982 taken back; Liberty leakage
       of the standard cells at SS 2.551 to 1.285 mW
   * - finish
     - 6.4
     - ``FINISH slow setup worst_slack_ps 5.0``, hold +17.9 SS, +0.7 FF
   * - views, beside the sign-off run
     - 23.2
     - six sessions, modes ``func`` and ``shift``

The stage lines are in ``runs/excerpts/layout_15.txt``. The eco stage's
repair left hold at -5.4 ps at FF on two input paths of the force port
(``u_seq.skid_data[104]`` and ``head_data[104]``), and the vt_eco stage's
hold pass brought them to +0.7 ps in the flow's timer. Four paths stayed
below its 6 ps target with no cell left to slow::

    VT_ECO hold round 3 paths_below_target 4
    VT_ECO hold round 3 candidates 0
    VT_ECO after fast setup_ps 141.7 hold_ps 0.7 tns_ps 0.0

The leakage stage::

    LEAKAGE before liberty_leakage_ss_nw RVT 197367.0 LVT 199138.4 SLVT 2154254.0 total 2550759.5
    LEAKAGE after slow setup_ps 5.0 hold_ps 17.9 tns_ps 0.0
    LEAKAGE after fast setup_ps 139.1 hold_ps 0.7 tns_ps 0.0
    LEAKAGE after max_slew_violations 0 max_cap_violations 0
    LEAKAGE after liberty_leakage_ss_nw RVT 230520.7 LVT 172097.2 SLVT 882379.8 total 1284997.7
    LEAKAGE swapped 21851 taken_back 982

Own checks
----------

Run one by one on the final database and views, beside the sign-off run
(not through ``make signoff``), every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - layout-15
     - layout-14
   * - ``make clock_report`` (SS, routed, extracted)
     - skew 33.1 ps, insertion 318.1 ps
     - 33.3, 317.3 ps
   * - ``make check_floorplan``
     - 36 passed; utilization 45.7%, 8 chains of 2,126 to 2,127 flops
     - the same
   * - ``scripts/scan_shift.sh``
     - every chain shifts
     - the same
   * - ``scripts/reset_xcheck.sh --netlist``
     - 90 edges, no X
     - the same
   * - ``scripts/vt_share.py``
     - SLVT 4.92% of 121,974 cells (LVT 10,574, RVT 105,397)
     - 16.23%
   * - ``scripts/check_views.sh --modes func,shift --rst-bound``
     - 372 checks pass
     - 171 checks, ``--modes func``
   * - ``make port_insertion``
     - mean arrival at the port registers 277.4 ps SS, 185.6 ps FF
     - 277.3, 185.4 ps

Sign-off (signoff-15)
---------------------

``signoff run signoff/pilaster_icu.toml -j 10 --record`` on the build,
started when the finish stage ended (05:49 UTC), beside the views and the
own checks, 36 minutes::

    FAIL  clocks       8 of 10 items passed, 1492 s
            fail slew/func/TT: 61.503 ps (at most 60), g_lane[4].u_lane.scat_u[229]$_DFFE_PP_/CLK; 4 of 17012 pins over
            fail slew/shift/TT: 61.503 ps (at most 60), g_lane[4].u_lane.scat_u[229]$_DFFE_PP_/CLK; 4 of 17012 pins over
    SIGNOFF FAIL pilaster_icu (not signed off): 26 passed; failed: clocks; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

``goals`` is open on the step cycles alone (7,022 against 6,608), as in
signoff-14. ``--record`` wrote the run's figures into ``runs/signoff.csv``.
More lines are in ``runs/excerpts/signoff_15.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-15
     - signoff-14
   * - setup at SS, TT, FF (ps)
     - +0.6, +89.4, +133.9
     - +3.5, +90.4, +134.9
   * - hold at SS, TT, FF (ps)
     - +17.9, +12.1, +5.3
     - +13.5, +8.5, +2.7
   * - setup, ``shift``, SS (ps)
     - +526.3
     - +532.7
   * - clock pin slew at TT
     - 61.5 ps, 4 pins over 60
     - 69.3 ps, 17 pins over 60
   * - port registers against the mean arrival at SS
     - 11.9 ps
     - 11.7 ps
   * - worst slew, SS
     - 0.311 ns, 0 pins over
     - 0.285 ns
   * - IR drop VDD, VSS
     - 1.62%, 1.50%
     - 1.62%, 1.50%
   * - power at TT, workload run
     - 112.0 mW, leakage 1.285 mW
     - 112.7 mW, leakage 1.43 mW
   * - cell area, wire length
     - 17,024.1 um2, 862,735 um
     - 17,025.9 um2, 862,730 um
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Clock pin slew
--------------

The four pins over 60 ps are sinks of
``g_lane[4].u_lane.u_clock_gate.u_cell_clone_56``, an ICGx5 with 31 flops
of ``scat_u``. A probe on the final database with its SPEF at SS
(``make -f flow/flow.mk flow_script``, a ``report_net`` and the pins'
slews) reads::

    Net g_lane[4].u_lane.gated_clk_clone_56_net
     Wire capacitance: 11.00-11.00
     Total capacitance: 20.93-24.90
     Number of loads: 31
    GCLK slew 61.6 ps, sinks 61.6 to 74.9 ps (SS)

ICGx5 is the largest gate the clock tree stage tries, and the stage kept it
because its sinks stayed under 60 ps at SS there. The stage times the
leaves on placement estimates with M5's resistance for every clock wire,
while the leaf nets are routed on M2 to M4, so the routed slew at SS is
at least a quarter above the estimate on this net. The same probe on
layout-14's final database reads the same net within 0.4 ps (GCLK 61.2 ps
at SS, 11.09 fF of wire). Those sinks were therefore probably among the 17
pins over in signoff-14, whose record put all 17 behind the lane-2 gate
without reading the pin list. At TT every other clock pin is below 60 ps,
and 32 pins, these four included, are above 50 ps.

The fix belongs in the clock tree stage, so every stage after it runs
again: the leaf estimate calibrated against the routed slews of this
layout, or a split of a gate that passes only at its largest size with
little margin. Neither has been tried.

Setup margin and the SDC's reference register
---------------------------------------------

The flow's stages put setup at SS at +5.0 ps (finish stage), sign-off at
+0.6 ps on ``force_data[56]`` into ``u_seq.skid_data[56]``. The SDC counts
the port budgets from the register nearest the mean clock arrival
(``at_mean_arrival``), which it picks when it is read. The flow's stages
read the SDC before the parasitics, so the register is picked on latencies
without wires, and its routed latency is 306.2 ps at SS against a mean of
280.9. Sign-off reads the SDC with the parasitics and picks
``g_lane[5].u_lane.done[18]`` at 280.9 ps. Probes on the final database
(``read_spef`` and ``read_sdc`` in either order, worst setup slack at SS):

.. list-table::
   :header-rows: 1

   * - session
     - SDC before SPEF
     - SDC after SPEF
   * - slow corner alone
     - -3.9 ps (``force_data[56]``)
     - +0.6 ps
   * - slow and fast corners
     - +5.0 ps
     - +0.9 ps

With both corners loaded, the register is picked nearest the mean at both,
which on this database happened to give a figure above sign-off's. The
vt_eco and leakage stages spent the difference on the force port's input
paths. Hold at FF reads +5.3 ps in sign-off and +0.7 ps in the flow for
the same reason. Reading the SDC after the parasitics in the stages after
routing would make their port budgets those of sign-off; the stages were
not changed in this run (commit ``701d841`` changes them, for run
layout-16).

Not done
--------

- No fix for the clock pin slew was run, and the clock tree stage is
  unchanged since cts-15.
- The stages were not changed to read the SDC after the parasitics.
- ``make signoff`` did not run as one command: the stages ran as two
  ``make views``, and the sign-off run and the own checks were started by
  hand beside the views.
- The stages up to placement are those of layout-14 and the clock tree
  that of cts-15; no build of this commit into an empty folder has run.
- ``scripts/leakage_report.py`` was not run on this layout, so the
  standard-cell leakage at SS rests on the leakage stage's Liberty sum.
