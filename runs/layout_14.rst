Layout of the spare-bank mend (layout-14, signoff-14)
====================================================

RTL ``dfe3b26`` changes the step sequencer and the lanes (a closing round in
RHS and ROT), so every stage is built again: ``make views`` in a checkout at
``dfe3b26`` (later commits change no file that a stage key reads), started
19:12:40 UTC into an empty build folder, eight flow threads, and ended at
23:51:47 (4 hours 39 minutes; rebuild-12 took 6 hours 39 minutes to
finish on the machine of that time). The flow's
scripts, constraints and outline are those of release 1.1. The leakage ECO
is not part of this build.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - summary lines
   * - synthesis
     - 3.9
     - 113,380 cells (114,079 in release 1.1)
   * - floorplan, scan swap, power grid
     - 0.7
     -
   * - placement
     - 7.6
     - ``PLACE setup worst_slack_ps -11.8 tns_ps -270.2`` (release -7.2)
   * - clock tree
     - 17.2
     - ``CTS slow setup worst_slack_ps -22.8``, hold +19.2 SS, +9.8 FF
   * - global route with hold repair
     - 27.8
     - ``GROUTE repaired slow setup worst_slack_ps -52.4`` (release -55.0),
       hold +17.4 FF
   * - detailed route
     - 74.7
     - ``ROUTE drc_violations 0``
   * - eco stage
     - 119.0
     - before -89.0 ps (release -45.2), 550 cells new or resized, 1,635
       nets changed, after -7.6 ps (release -16.8), hold -1.4 ps at FF
   * - threshold ECO stage
     - 8.3
     - 206 swaps for setup, 7 for hold; setup +5.1 ps SS, hold +2.7 ps FF
   * - finish
     - 6.1
     - ``FINISH slow setup worst_slack_ps 5.1``, hold +13.5 SS, +2.7 FF
   * - views, beside the sign-off run
     - 13.7
     - mode ``func``, no ``rst_n`` bound

The eco stage's route session stopped with DRT-1231 twice, on
``_010995_`` and ``scan_enable_0_501_net`` and then on ``_008150_``
(``g_lane[2].u_lane.ring_q[25]/SI``), and its third session routed with
none left (about 34 minutes a session)::

    ECO DRT-1231 net _010995_: wire to be destroyed, route again
    ECO DRT-1231 net scan_enable_0_501_net: wire to be destroyed, route again
    ECO phase route 32.6 min
    ECO DRT-1231 net _008150_: wire to be destroyed, route again
    ECO phase route 34.4 min
    ECO drc_violations 0
    ECO phase route 36.2 min

The threshold ECO stage's hold pass left four paths below its 6 ps target at
FF with no candidate left to slow, so hold at FF ends at +2.7 ps in the
flow's timer::

    VT_ECO hold round 3 paths_below_target 4
    VT_ECO hold round 3 candidates 0
    VT_ECO after fast setup_ps 136.8 hold_ps 2.7 tns_ps 0.0

Own checks
----------

Run one by one on the final database and views, beside the sign-off run
(not through ``make signoff``):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - release 1.1
   * - ``make clock_report`` (SS, routed, extracted)
     - skew 33.3 ps, insertion 317.3 ps, pass
     - 35.9, 322.0 ps
   * - ``make check_floorplan``
     - pass; utilization 45.7%, 8 chains of 2,126 to 2,127 flops
     - pass, 45.8%
   * - ``scripts/scan_shift.sh``
     - every chain shifts, pass
     - pass
   * - ``scripts/reset_xcheck.sh --netlist``
     - 90 edges, no X, pass
     - pass
   * - ``scripts/vt_share.py``
     - SLVT 16.23% of 122,013 cells, pass
     - 18.10%
   * - ``scripts/check_views.sh --modes func``
     - 171 checks pass
     - 171
   * - ``make port_insertion``
     - mean arrival at the port registers 277.3 ps SS, 185.4 ps FF
     - 273.1, 184.8 ps

Sign-off (signoff-14)
---------------------

``signoff run signoff/pilaster_icu.toml -j 12 --record`` on the build, started
when the finish stage ended (23:38 UTC), beside the views and the own checks,
44 minutes (``routing`` 2,215 s)::

    FAIL  clocks       8 of 10 items passed, 1297 s
            fail slew/func/TT: 69.299 ps (at most 60), g_lane[2].u_lane.pair_a[31]$_DFFE_PP_/CLK; 17 of 17012 pins over
            fail slew/shift/TT: 69.299 ps (at most 60), g_lane[2].u_lane.pair_a[31]$_DFFE_PP_/CLK; 17 of 17012 pins over
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_step_cycles: 7022 (at most 6608) [open: ...]
    SIGNOFF FAIL pilaster_icu (not signed off): 26 passed; failed: clocks; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-14
     - signoff-7 (release 1.1)
   * - setup at SS, TT, FF (ps)
     - +3.5, +90.4, +134.9
     - +3.0, +85.7, +129.3
   * - hold at SS, TT, FF (ps)
     - +13.5, +8.5, +2.7
     - +13.7, +9.0, +6.0
   * - clock pin slew at TT
     - 69.3 ps, 17 pins over 60
     - 57.6 ps
   * - port registers against the mean arrival at SS
     - 11.7 ps
     - 16.4 ps
   * - worst slew, SS
     - 0.285 ns, 0 pins over
     - 0.280 ns
   * - IR drop VDD, VSS
     - 1.62%, 1.50%
     - 1.61%, 1.50%
   * - power at TT, workload run
     - 112.7 mW (workload box), leakage 1.43 mW
     - 112.7 mW (ring-molecule box), leakage 1.45 mW
   * - cells at synthesis, cell area
     - 113,371, 17,025.9 um2
     - 114,079, 17,047.5 um2
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

``--record`` wrote the run's figures into ``runs/signoff.csv`` for
``pilaster_icu``, so the ``record`` check compares later runs of this RTL
with them. The rows of ``pilaster_icu-leakage`` are release 1.2's.

The 17 flops over the limit are half of the 30 sinks of
``g_lane[2].u_lane.u_clock_gate.u_cell`` (an ICGx4, fed by
``clkbuf_leaf_67_clk``), ``pair_a`` and ``pair_b`` bits within 12 by 17 um
of the gate. The clock tree stage found no size that keeps its sinks under
60 ps at SS and left it out of the trim at the builder's size::

    CTS untrimmed g_lane\[2\].u_lane.u_clock_gate.u_cell: sink slew above 60.0 ps at every size

The stage's split of a leaf's flops below a buffer of their own serves only
leaves that drive buffers as well, so this gate's flops stayed on it. A
probe on the final database with its SPEF at SS (``make -f flow/flow.mk
flow_script`` with ``report_net`` and pin slews) reads the net as a load
problem, not a detour: 30 clock pins of 0.32 to 0.45 fF and 13.1 fF of wire,
26.6 fF in all on one ICGx4, whose output slew is 77.7 ps at SS (88.1 ps at
``pair_a[31]``). The clone step groups a gate's flops by count (at most 32)
and location, not by load. The fix belongs in the clock tree stage (a second
clone, or the gate's flops below a buffer of their own), so the stages from
there on run again.

Not done
--------

- ``make signoff`` did not run as one command: the stages ran as ``make
  views`` and the sign-off run and the own checks were started by hand
  beside it, so that they fitted in the session. A ``make signoff`` on this
  build would rebuild nothing and run them again.
- No fix for the clock pin slew was run.
