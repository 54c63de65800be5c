Release run (signoff-6)
=======================

Signoff-6 is the release run: one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12`` from a fresh clone of commit ``29d8a39`` (RTL
``7dd54d8``) with an empty build folder, on a machine whose build cache was
empty. It built every stage from synthesis to GDS at the pinned eight
threads, wrote the hand-off views, ran the whole sign-off on twelve cores and
then the project's own checks. The locked limits were present beside the
clone, so sign-off's ``lock`` check compared them. It started at 10:46 and
ended at 16:46, 6 hours in all. The flow's clock-tree stage shared the
machine with a CI run (1,683 s, all six steps passing), which slows that
stage but does not change its result.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
     - same as
   * - synthesis
     - 5.3 min
     - 114,079 cells (sign-off's count)
     - synth-11
   * - floorplan, scan swap, power grid
     - 1.1 min
     - die 235.008 x 187.920 um
     - 
   * - placement
     - 13.2 min
     - setup at SS -7.2 ps, TNS -153.4 ps (placement estimates)
     - place-9
   * - clock tree
     - 22.9 min
     - setup at SS -12.2 ps, TNS -59.7 ps; hold SS +32.6, FF +9.8 ps
     - cts-7
   * - global route with hold repair
     - 37.0 min
     - overflow 0 at 25.25% of capacity; setup at SS -55.0 ps; hold SS +44.2,
       FF +16.2 ps after 3,002 hold buffers
     - groute-4
   * - detailed route
     - 103.4 min
     - 0 violations
     - route-3
   * - eco (one round)
     - 85.9 min
     - 471 new or resized cells, 1,402 nets routed again, one DRT-1231 retry,
       0 router violations; its own report on extracted parasitics: setup at
       SS -16.8 ps (TNS -52.4 ps), FF +127.8 ps; hold SS +7.1, FF +2.2 ps;
       0 slew and capacitance misses
     - eco-6
   * - finish (fill, GDS, extraction)
     - 7.8 min
     - GDS and SPEF
     - finish-6
   * - views
     - 16.5 min
     - LEF, netlist, SPEF at SS and FF, SDC of both modes, four Liberty models
     - 
   * - sign-off run
     - 48.1 min
     - ``SIGNOFF OPEN``, see below
     - signoff-5
   * - own checks
     - 18 min
     - all pass, see below
     - signoff-5

Each stage's figures, as its log prints them, equal those of the run in the
last column, and ``scripts/layout_picture.sh`` on the final database gave a
picture byte for byte equal to that of finish-6 (``runs/routed.png``). The
databases of the earlier runs are no longer on this machine, so no database
was compared byte for byte in this run.

Verdict
-------

``SIGNOFF OPEN``, 27 checks passed; open: ``slack``; not applicable:
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults``, ``record``.
The check lines are in ``excerpts/signoff_6_summary.txt``; apart from their
times they equal those of signoff-5 line for line. The recorded figures in
``runs/signoff.csv`` came out unchanged. The open item is the pending row of
setup at SS in ``func``:

::

    setup/func/SS: -0.016843 ns (at least 0), g_lane[5].u_lane.scat_req$_SDFFE_PN0P_/QN
    to u_atom.scat_vectors[194]$_DFF_P_/D; 14 of 36149 endpoints miss, by 0.05872 ns in all

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - signoff-6
     - sign-off's item
   * - setup ``func`` SS, TT, FF
     - -16.8 ps (14 of 36,149 endpoints, TNS -58.7 ps), +80.8, +127.5 ps
     - ``slack``
   * - hold ``func`` and ``shift`` SS, TT, FF
     - +7.1, +5.9, +2.2 ps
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
     - 112.7 mW; 65.5 mW in the SRAM macros; 3,122.1 nJ over 27,703.9 ns
     - ``power``
   * - area
     - die 44,162.7 um2, 17,047.5 um2 of cells, 122,093 placed cells
     - ``goals``, figures
   * - step of the workload run
     - 6,534 cycles
     - ``bench``

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion at SS, routed and extracted (``make clock_report``)
     - PASS, skew 35.9 ps (at most 40), insertion 322.0 ps (at most 350),
       earliest ``u_seq.head_data[54]`` at 286.2 ps, latest
       ``g_lane[4].u_lane.scat_u[156]`` at 322.0 ps, 17,029 sinks
   * - floorplan and outline (``make check_floorplan``, placed database)
     - PASS, 1.251 to 1, 45.8% of the free area, nine macros as planned
   * - shift through the eight chains (``scripts/scan_shift.sh``)
     - PASS, 2,126 and 2,127 flops, every bit compared
   * - four-state reset on the final netlist (``scripts/reset_xcheck.sh --netlist``)
     - PASS, no X on a control output over 90 edges after reset
   * - SLVT share (``scripts/vt_share.py``)
     - PASS, 17.95% of 122,093 cells (at most 25%)
   * - read-back of the hand-off views (``scripts/check_views.sh``)
     - PASS, 158 checks, every timing arc within 5 ps
   * - clock arrival at the port registers (``make port_insertion``)
     - PASS, 348 registers, mean 273.1 ps at SS and 184.8 ps at FF, 10.5 and
       9.3 ps before the mean of all 17,012 flops

The make target ended with ``SIGN-OFF TARGET: sign-off run and own checks
passed``, since an open verdict exits 0; it does not mean that the block is
signed off. The own checks' lines are in ``excerpts/signoff_6_own_checks.txt``.
Every figure equals that of finish-6 and signoff-5.

Failed, open or not checked
---------------------------

- Setup at SS in ``func`` misses by 16.8 ps at 14 endpoints. It stays on the
  pending list after three attempts (``eco_6.rst``). The block is not signed
  off.
- ``rtl`` passes with 17 of 53,905 compare points resting on 20,000 random
  cycles, not on a proof, and with scan_en and test_mode at 0 only.
- The DRC deck ran on 92 of the die's 456 windows, as sign-off draws them.
- Power and IR drop rest on the typical-only SRAM views and are estimates;
  so is every timing figure of a path through an SRAM macro.
- Antenna rules: the kit has none, so none were checked.
- Flat timing of a chip with 32 copies of the block was not run.
- The hold margin at FF, +2.2 ps into the atom RAM's write data, is thin.

Release commit
--------------

The release is tagged ``v1.0`` on the commit that carries this record. From
``29d8a39`` to that commit only ``README.md``, ``doc/`` and ``runs/``
changed. Checked out in the release run's clone, that commit gives the same
eleven stage keys (synthesis to views, ``stage_key`` in ``flow/flow.mk``) as
the stamps that the release run wrote, so ``make signoff`` there reuses every
stage of the release build.
