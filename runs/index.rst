Runs
====

One row per run that decided something. Timing is mode ``func`` at the slow
corner with 5% derates and 27 ps setup uncertainty. Before the clock tree the
clocks are ideal and the parasitics are placement estimates
(``estimate_parasitics -placement``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-8, synth-7, synth-6
     - 2a3a480
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 137,325 / 125,607 / 112,677 cells
     - ``synth_lanes.rst``
   * - place-0
     - 8270e10
     - placement, global route
     - -29.0
     - -1.05
     - -8.3
     - 0 (24.5% of capacity)
     - not run
     - 16,462 um2 cells and taps, 46.8% of the free area
     - ``place_0_1.rst``
   * - place-1
     - 2d962c6
     - placement
     - -74.5
     - -12.0
     - -8.3
     - not run
     - not run
     - 16,770 um2 cells and taps, 47.2% of the free area
     - ``place_0_1.rst``
   * - place-3
     - b4cf038
     - placement
     - -37.9
     - -0.72
     - -8.3
     - not run
     - not run
     - 16,857 um2 cells and taps, 46.0% of the free area
     - ``place_3.rst``
   * - cts-1
     - b4cf038
     - clock tree; stopped in setup repair
     - about -1,350 (repair start)
     - about -65,700
     - not reached
     - not run
     - not run
     - 122,013 cells after the tree
     - ``cts_1.rst``
   * - place-3 repeated
     - b4cf038
     - placement
     - -168.2
     - not read
     - not read
     - not run
     - not run
     - 113,389 cells synthesized
     - ``place_4_5.rst``
   * - place-4
     - 87274d4
     - placement (outline from synthesis)
     - -211.5
     - not read
     - not read
     - not run
     - not run
     - 16,659 um2 cells and taps; 111,227 cells synthesized
     - ``place_4_5.rst``
   * - place-5
     - 87274d4
     - placement (frozen outline)
     - -185.0
     - not read
     - not read
     - not run
     - not run
     - 16,614 um2 cells and taps, 46.4% of the free area
     - ``place_4_5.rst``
   * - cts-2
     - 87274d4
     - clock tree; stopped in setup repair
     - -129 (after 2,190 moves)
     - -41.7
     - not reached
     - not run
     - not run
     - 
     - ``cts_2.rst``
   * - cts-3
     - 87274d4
     - clock tree with gate clones, repaired
     - -92.9
     - -34.7
     - +10.0 (FF), +13.5 (SS)
     - not run
     - not run
     - skew 43.0 ps, insertion 328.7 ps
     - ``cts_2.rst``
   * - groute-1
     - 87274d4
     - global route, setup repair; failed in the incremental reroute
     - -114.0 (after repair, global routes)
     - not read
     - not read
     - 0 before repair, GRT-0116 after
     - not run
     - 
     - ``route_1.rst``
   * - groute-2, route-1, finish-2
     - 87274d4
     - GDS
     - -123.2 (flow's extraction)
     - -63.2
     - +1.0 (SS), +0.6 (FF)
     - 0, 25% of capacity
     - 0 (router), drc pass
     - 22,134 um2 of cells
     - ``route_1.rst``
   * - signoff-1
     - 87274d4
     - whole sign-off run
     - -123.2
     - -63.2
     - +2.3 (FF)
     - 
     - drc 3 of 3, lvs 7 of 7
     - 
     - ``signoff_1.rst``
   * - eco-1
     - 87274d4
     - tie cells per load on the routed database; stopped in detailed route
     - 
     - 
     - 
     - 
     - DRT-1231 on an untouched SE pin
     - 
     - ``signoff_2.rst``
   * - finish-3, signoff-2
     - 87274d4
     - whole sign-off run, recorded (``runs/signoff.csv``), verdict OPEN
     - -123.2
     - -63.2
     - +2.3 (FF)
     - 
     - routing 6 of 6, drc 3 of 3, lvs 7 of 7
     - 16,924 um2 of cells (sign-off)
     - ``signoff_2.rst``
   * - place-6, cts-4
     - 87274d4
     - clock tree (tie cells per pin, clones within 30 um, RAMs on target)
     - -185.0 placed, -102.3 after the tree
     - -119.4 placed, -41.4 after the tree
     - +27.1 (SS), +9.9 (FF)
     - 
     - 
     - 46.4% of the free area; skew 39.7 ps, insertion 323.9 ps
     - ``synth_modules.rst``
   * - place-7, cts-5
     - 87274d4
     - clock tree, netlist mapped by module
     - -195.8 placed, -119.9 after the tree
     - -79.1 placed, -15.8 after the tree
     - +32.5 (SS), +9.9 (FF)
     - 
     - 
     - 126,359 cells, 48.8% of the free area; skew 42.8 ps
     - ``synth_modules.rst``
   * - groute-3, route-2, eco-2, finish-4
     - 87274d4
     - GDS
     - -116.4 (flow's extraction)
     - -68.6
     - -2.6 (SS), -2.3 (FF)
     - 0, 25.1% of capacity
     - 0 (router)
     - 
     - ``route_2.rst``
   * - signoff-3
     - 87274d4
     - whole sign-off run on route-2, recorded (``runs/signoff.csv``), verdict FAIL
     - -116.4
     - -68.6
     - -2.3 (FF)
     - 
     - routing 6 of 6, drc 3 of 3, lvs 7 of 7
     - 17,053 um2 of cells (sign-off)
     - ``signoff_3.rst``
   * - synth-9, synth-10
     - 7dd54d8 (first cut)
     - synthesis, stage-2 slices and control copies mapped apart (synth-10: lanes too)
     - +90.8 / +71.7 no wire
     - 0
     - not run
     - 
     - 
     - 19,619 / 20,266 um2
     - ``setup_closure.rst``
   * - synth-11, place-8
     - 7dd54d8
     - placement without setup repair
     - -92.3
     - not kept
     - 
     - 
     - 
     - 114,088 cells, 45.8% of the free area
     - ``setup_closure.rst``
   * - place-9, cts-7
     - 7dd54d8
     - clock tree (regional scan-enable tree, clusters of 30 within 30 um)
     - -7.2 placed, -12.2 after the tree
     - -0.15 placed, -0.06 after the tree
     - +32.6 (SS), +9.8 (FF)
     - 
     - 
     - 45.8%; skew 26.8 ps, insertion 323.3 ps
     - ``scan_enable_clock.rst``
   * - groute-4
     - 7dd54d8
     - global route, hold repair to 18 ps (3,002 buffers)
     - -55.0
     - -16.7
     - +44.2 (SS), +16.2 (FF)
     - 0, 25.3% of capacity
     - 
     - 
     - ``hold_repair.rst``
   * - cts-6
     - 87274d4
     - trial of the regional scan-enable tree and the 30-sink clusters on place-6
     - -122.8 after the tree
     - -51.6
     - +13.4 (SS), +10.0 (FF)
     - 
     - 
     - skew 29.0 ps, insertion 325.0 ps
     - ``scan_enable_clock.rst``
   * - eco-3, eco-4
     - 87274d4
     - repair on route-2 with extracted parasitics (eco-3 stopped at 42.4 GB)
     - -115.5
     - -68.1
     - +12.0 (SS), +5.2 (FF)
     - 
     - 0 (router), 26 slew misses
     - 
     - ``hold_repair.rst``
   * - route-3, eco-5, finish-5
     - 7dd54d8
     - GDS (eco route in three sessions after two DRT-1231 stops)
     - -45.2 routed, -43.0 after the eco stage
     - -4.98 routed, -1.31 after
     - +23.3 (SS), +5.2 (FF)
     - 
     - 0 (router), 0 slew misses
     - skew 46.7 ps, insertion 322.0 ps (extracted)
     - ``hold_repair.rst``
   * - signoff-4
     - 7dd54d8
     - whole sign-off run on finish-5, recorded (``runs/signoff.csv``), verdict FAIL (setup, and six fixed pending rows)
     - -43.0
     - -1.38
     - +7.7 (FF)
     - 
     - routing, drc 3 of 3, lvs 7 of 7
     - 17,046 um2 of cells (sign-off)
     - ``signoff_4.rst``
   * - eco-6, finish-6
     - 7dd54d8
     - GDS (repair on global-route estimates, scan flops sizable, clock trim; one DRT-1231 retry; the second round stopped, RSZ-0074)
     - -45.2 routed, -16.8 after the eco stage
     - -4.98 routed, -0.05 after
     - +7.1 (SS), +2.2 (FF)
     - congested incremental global route (GRT-0116), left to the router
     - 0 (router), 0 slew misses
     - skew 35.9 ps, insertion 322.0 ps (extracted, make clock_report)
     - ``eco_6.rst``
   * - signoff-5
     - 7dd54d8
     - whole sign-off run on finish-6, recorded (``runs/signoff.csv``), verdict OPEN (setup, pending row); own checks pass
     - -16.8
     - -0.06
     - +2.2 (FF)
     - 
     - routing, drc 3 of 3, lvs 7 of 7
     - 17,048 um2 of cells (sign-off)
     - ``signoff_5.rst``
   * - signoff-6 (release run)
     - 7dd54d8
     - ``make signoff`` from a clean checkout of ``29d8a39``: every stage to GDS, views, whole sign-off run recorded (``runs/signoff.csv`` unchanged), verdict OPEN (setup, pending row); own checks pass; every stage's figures equal those of place-9 to finish-6
     - -16.8
     - -0.06
     - +2.2 (FF)
     - 0 (25.25% of capacity, global route)
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - 17,048 um2 of cells (sign-off), die 44,162.7 um2
     - ``signoff_6.rst``
   * - vt-eco-7, finish-7
     - 7dd54d8
     - GDS (threshold swaps on eco-6's routed database, no cell or wire
       moved: 198 cells to SLVT for setup, 19 slowed by one step for hold)
     - +5.0 (flow's timer), +3.0 at sign-off
     - 0
     - +13.7 (SS), +6.0 (FF)
     - unchanged (no wire moved)
     - 0 slew and cap misses
     - SLVT 18.10% of 122,093 cells
     - ``vt_eco_7.rst``
   * - signoff-7
     - 7dd54d8
     - ``make signoff`` from a clean checkout of ``1be553c``, stages up to
       eco reused from signoff-6's build by their content keys: vt_eco,
       finish, views, whole sign-off run recorded (``runs/signoff.csv``),
       verdict ``SIGNOFF PASS``, 28 checks; own checks pass
     - +3.0
     - 0
     - +6.0 (FF)
     - 0 (global route of groute-4)
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - 17,048 um2 of cells (sign-off), die 44,162.7 um2
     - ``signoff_7.rst``
   * - release-7
     - 7dd54d8
     - ``signoff run --release`` on the build of signoff-7 (commit
       ``e08c084``): release bars, ``record`` compared with
       ``runs/signoff.csv``, verdict ``SIGNOFF PASS``, 29 checks
     - +3.0
     - 0
     - +6.0 (FF)
     - 
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - as signoff-7
     - ``signoff_7.rst``
   * - views-shift
     - 7dd54d8
     - ECO view writers and the extended read-back on signoff-7's final
       database: models of modes ``func`` and ``shift``, ``rst_n`` bound as
       its setup arc; read-back 372 checks pass, released views with
       ``--modes func`` 171 pass, damaged copy fails 52
     - 
     - 
     - 
     - 
     - 
     - 
     - ``views_shift.rst``
   * - leakage-eco-1
     - 7dd54d8
     - threshold ECO on the released final database (``make leakage_eco``,
       scripts of ``4b54813`` before its candidates report): 23,522 cells to
       a slower threshold, no cell or wire moved; leakage-eco-2 with the
       committed scripts gave the same database byte for byte
     - +5.0 (flow's timer)
     - 0
     - +16.8 (SS), +6.0 (FF)
     - unchanged (no wire moved)
     - 0 slew and cap misses
     - SLVT 5.03% of 122,093 cells; standard-cell leakage 0.932 mW at SS,
       0.128 mW at TT
     - ``leakage_eco_1.rst``
   * - signoff-eco-1
     - 7dd54d8
     - ``signoff run signoff/pilaster_icu_eco.toml --record``, configuration
       of ``4b54813``, on the ECO database of leakage-eco-1: verdict
       ``SIGNOFF PASS``, 29 checks, ``frozen`` 25 of 25, goals 4 of 4
       (leakage 1.288 mW, power 111.9 mW); own checks pass
     - +3.0
     - 0
     - +6.0 (FF)
     - no wire changed
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - 17,048 um2 of cells (sign-off), die 44,162.7 um2
     - ``leakage_eco_1.rst``
   * - rebuild-11
     - 7dd54d8
     - ``make views`` from a clean checkout of ``dbc0976`` into an empty
       build folder, 3 hours: every stage's figures equal those of
       signoff-6 and signoff-7; databases, DEF, netlist and views equal to
       the release build's
     - +5.0 (flow's timer)
     - 0
     - +6.0 (FF)
     - 0 (global route)
     - 0 (router)
     - as signoff-7
     - ``rebuild_11.rst``
   * - signoff-11
     - 7dd54d8
     - ``signoff run signoff/pilaster_icu.toml`` on the build of
       rebuild-11 (checkout of ``dbc0976``): verdict ``SIGNOFF PASS``, 29
       checks, ``record`` 16 of 16 within 2% of ``runs/signoff.csv``
     - +3.0
     - 0
     - +6.0 (FF)
     - 
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - as signoff-7
     - ``rebuild_11.rst``
   * - rebuild-11q
     - 7dd54d8
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` of
       ``dbc0976`` from a clean checkout into an empty build folder, machine
       idle, 4 h 28 min: every stage's figures equal those of place-9 to
       finish-7; ``SIGNOFF PASS``, 27 checks (``lock`` and ``record`` not
       applicable); own checks pass; ``runs/signoff.csv`` unchanged
     - +3.0
     - 0
     - +6.0 (FF)
     - 0 (global route)
     - 0 (router)
     - as signoff-7
     - ``rebuild_11.rst``
   * - leakage-eco-2
     - 7dd54d8
     - ``make leakage_eco`` again with the committed ECO scripts, into a
       scratch build folder: swaps, take-backs, DEF and database equal to
       leakage-eco-1 byte for byte
     - +5.0 (flow's timer)
     - 0
     - +16.8 (SS), +6.0 (FF)
     - unchanged
     - 0 slew and cap misses
     - as leakage-eco-1
     - ``leakage_eco_1.rst``
   * - rebuild-12
     - 7dd54d8
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from a clean
       checkout of ``317c039`` into an empty build folder, as the base of
       release 1.2's run; synthesis to finish in 6 h 39 min, every
       stage's figures equal to place-9 to finish-7
     - +5.0 (flow's timer)
     - 0
     - +6.0 (FF)
     - 0 (global route)
     - not run
     - as signoff-7
     - ``rebuild_12.rst``
   * - rebuild-13
     - 7dd54d8
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from a clean
       checkout of ``1ba514e`` into an empty build folder, as the base of
       release 1.2's run, since the build of rebuild-12 was lost; synthesis
       to detailed route equal to rebuild-12 (``synth.v``, ``placed.odb``
       and ``route.odb`` byte for byte); the session's stop ended it in the
       eco stage, before that stage's stamp
     - -55.0 (global route)
     - -16.7
     - +16.2 (FF, global route)
     - 0 (global route)
     - 0 (router)
     - as signoff-7
     - ``rebuild_13.rst``
   * - release-12
     - 7dd54d8
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from a clean
       checkout of ``9ebe243``, synthesis to detailed route from
       rebuild-13, the ECO and its views from ``make leakage_eco`` and
       ``make -j2 eco_views`` beside it; eco stage to finish equal to
       rebuild-12 byte for byte; released configuration ``SIGNOFF PASS``,
       28 checks, own checks pass; ECO configuration ``SIGNOFF PASS``, 29
       checks, ``frozen`` 25 of 25, goals 4 of 4; a session's stop ended
       that first invocation before the ECO's own checks, and a second
       invocation in the same checkout, building nothing, passed both
       sign-off runs again, every own check on both databases (ECO: SLVT
       5.03%, 372 view checks with modes ``func`` and ``shift``) and the
       leakage report (standard cells 0.9321 mW at SS, 0.1279 at TT), and
       ended ``SIGN-OFF TARGET: both sign-off runs and own checks passed``;
       release 1.2 is ``9ebe243`` with this run
     - +3.0
     - 0
     - +6.0 (FF)
     - 0 (global route)
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - as signoff-7
     - ``release_12.rst``

   * - spare-1
     - 678ac09, dfe3b26
     - bench (``signoff run --only bench``) with the partial case's 2-atom,
       233-constraint configuration: released RTL fails on bank 7's
       spare-write assertion, ``dfe3b26`` passes 15 of 15
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 
     - ``spare_write_1.rst``
   * - sweep-1
     - 678ac09, dfe3b26
     - ``scripts/spare_write_sweep.py`` at 6, 7 and 8 lanes, 306 boxes each:
       released RTL fails N_C = 233 at six lanes, ``dfe3b26`` passes all
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 
     - ``spare_write_1.rst``
   * - step-1
     - dfe3b26
     - bench with the workload box that merges no correction: 7,022 cycles
       at six lanes against 6,608 (6,643 and 6,183 at seven and eight
       lanes in scratch builds)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 
     - ``step_cycles_1.rst``

   * - layout-14
     - dfe3b26
     - ``make views`` into an empty build folder, 4 h 39 min: synthesis to
       the views with the scripts of release 1.1; the eco stage needed three
       route sessions (DRT-1231 twice)
     - +5.1 (flow's timer)
     - 0
     - +2.7 (FF)
     - not run
     - 0 (router)
     - 113,380 cells at synthesis; 45.7% of the free area
     - ``layout_14.rst``
   * - signoff-14
     - dfe3b26
     - ``signoff run signoff/pilaster_icu.toml --record`` on the build of
       layout-14: ``SIGNOFF FAIL``, 26 checks passed, ``clocks`` failed
       (clock pin slew 69.3 ps at TT on 17 flops of lane 2), ``goals`` open
       (step cycles 7,022); own checks pass
     - +3.5
     - 0
     - +2.7 (FF)
     - 
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - 17,025.9 um2 of cells, die 44,162.7 um2
     - ``layout_14.rst``

   * - cts-15
     - dfe3b26
     - clock tree stage alone with the gate split at the leaf trim, on
       layout-14's placed database: one gate split (15 and 15 flops), no
       leaf untrimmed
     - -22.8
     - -0.11
     - +9.8 (FF)
     - not run
     - not run
     - as layout-14
     - ``cts_15.rst``
   * - leakage-stage-1
     - dfe3b26
     - leakage stage alone on layout-14's ``vt_eco.odb`` and eco stage
       extraction, then the finish stage: 21,917 cells to slower
       thresholds, workload leakage at TT 1.432 to 1.284 mW
     - +5.0 (flow's timer)
     - 0
     - +2.7 (FF)
     - not run
     - not run (0 antenna violations)
     - as layout-14
     - ``leakage_stage_1.rst``
   * - layout-15
     - dfe3b26
     - layout-14's stages to placement, cts-15's clock tree, then ``make
       views`` from global route: detailed route, eco stage (two route
       sessions), vt_eco, the new leakage stage (21,851 cells to slower
       thresholds), finish, views of both modes with the ``rst_n`` bound
     - +5.0 (flow's timer)
     - 0
     - +0.7 (FF, flow's timer)
     - not run
     - 0 (router)
     - 113,371 cells at synthesis; 45.7% of the free area
     - ``layout_15.rst``
   * - signoff-15
     - dfe3b26
     - ``signoff run signoff/pilaster_icu.toml --record`` on the build of
       layout-15: ``SIGNOFF FAIL``, 26 checks passed, ``clocks`` failed
       (clock pin slew 61.5 ps at TT on 4 flops of lane 4), ``goals`` open
       (step cycles 7,022); own checks pass; power 112.0 mW, leakage
       1.285 mW
     - +0.6
     - 0
     - +5.3 (FF)
     - 
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - 17,024.1 um2 of cells, die 44,162.7 um2
     - ``layout_15.rst``
   * - layout-16
     - dfe3b26
     - ``make views`` from the clock tree stage at ``701d841`` (leaf limit
       55 ps at SS, SDC read after the parasitics): 11 gates split, no leaf
       untrimmed; every stage to the views; routed clock pin slew 76.6 ps
       at SS on one lane-5 gate (probe); sign-off not ended when recorded
     - +5.0 (finish, flow's timer)
     - 0.0
     - +3.5 (FF, flow's timer)
     - not run
     - 0 (router)
     - as layout-15
     - ``layout_16.rst``
   * - signoff-16
     - dfe3b26
     - ``signoff run signoff/pilaster_icu.toml -j 10 --record`` on the build
       of layout-16: ``SIGNOFF FAIL``, 26 checks passed, ``clocks`` failed
       (clock pin slew 66.0 ps at TT on 13 flops behind one lane-5 gate),
       ``goals`` open (step cycles 7,022); own checks pass; power 112.2 mW
     - +4.4
     - 0
     - +3.5 (FF)
     - 
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - 17,033 um2 of cells, die 44,162.7 um2
     - ``layout_16.rst``
   * - signoff-16b
     - dfe3b26
     - ``signoff run signoff/pilaster_icu.toml -j 6`` on the build of
       layout-16 with the clock slew rows in ``tb/pending``: ``SIGNOFF
       OPEN``, 27 checks passed, ``clocks`` and ``goals`` open
     - +4.4
     - 0
     - +3.5 (FF)
     - 
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - as signoff-16
     - ``layout_16.rst``
   * - layout-17
     - dfe3b26
     - ``make views`` from the eco stage at ``a107af6`` on layout-16's
       detailed route: 5 clock gates over 64 ps at SS on the routed
       extraction split; every stage to the views; worst clock leaf 63.3 ps
       at SS after the eco stage
     - +5.0 (finish, flow's timer)
     - 0.0
     - +3.5 (FF, flow's timer)
     - not run
     - 0 (router)
     - as layout-16
     - ``layout_17.rst``
   * - signoff-17
     - dfe3b26
     - ``signoff run signoff/pilaster_icu.toml -j 10 --record`` on the build
       of layout-17: ``SIGNOFF FAIL``, 26 checks passed, ``clocks`` failed
       only on the two clock slew rows of ``tb/pending`` under which nothing
       failed (clock pin slew 50.7 ps at TT), ``goals`` open (step cycles
       7,022); own checks pass; power 112.2 mW
     - +4.5
     - 0
     - +3.5 (FF)
     - 
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - 17,034 um2 of cells, die 44,162.7 um2
     - ``layout_17.rst``
   * - signoff-17b
     - dfe3b26
     - ``signoff run signoff/pilaster_icu.toml -j 14 --record`` on the build
       of layout-17 with the clock slew rows out of ``tb/pending``:
       ``SIGNOFF OPEN``, 27 checks passed, ``goals`` open (step cycles)
     - +4.5
     - 0
     - +3.5 (FF)
     - 
     - 0 (router), drc 3 of 3, lvs 7 of 7
     - as signoff-17
     - ``layout_17.rst``

Releases
========

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - record
   * - 1.1 (tag ``v1.1``)
     - ``dbc0976``
     - signoff-7 and the release-bar run release-7
     - ``signoff_7.rst``
   * - 1.2 (tag ``v1.2``): the leakage ECO on 1.1
     - ``9ebe243``
     - release-12
     - ``release_12.rst``
