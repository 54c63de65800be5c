Design review
=============

The plan was reviewed before design work by reading it against the statement
of work, working concrete cases through it. A second reading of the plan gave
five more cases (R-1 to R-5). Each finding below has its failing case, its
severity, the fix taken (or the reason for none) and the test or run that
covers it. Bench runs are named by their case (``tests/cases/NAME``), model
tests by their test method in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An expansion term needing the neighbor list, the coefficients, three
       neighbor right-hand sides and the old solution in another word takes
       six reads per constraint: 192 cycles a term instead of 160.
     - serious
     - Neighbor list, solution and right-hand side ping share word 0, so a
       term reads five words.
     - model schedule (``make model``); workload run, ``FIGURE step_cycles``
   * - DR-2
     - ROT with two reciprocal square roots and ``S_i`` not stored needs 18
       multiplies or more per constraint and pushes the step past 6,144.
     - serious
     - The host stores ``S_i d_i`` (at a quarter, see R-1); ROT takes one
       reciprocal square root.
     - model op counts in the schedule; ``corners`` run (rotation cases);
       workload ``step_cycles``
   * - DR-3
     - One dependent chain per lane: DIR's reciprocal square root through the
       four-cycle multiply loop takes about 43 cycles per constraint.
     - serious
     - Four constraints interleaved per lane with an operand store; chain
       drains counted in the schedule.
     - workload ``step_cycles``; model schedule
   * - DR-4
     - With six lanes, whole spare banks went to lanes 0 and 1, which doubled
       the lockstep passes.
     - serious
     - Spare groups dealt over all lanes at staggered positions (see R-5).
     - model schedule for 6, 7 and 8 lanes; model lane-count invariance test
   * - DR-5
     - Bank address to accumulator was counted as six cycles with seven
       stages listed.
     - minor
     - No bank read register; six stages, two spare.
     - pipeline table of the specification; placed timing of the RAM to
       crossbar stage
   * - DR-6
     - ``rst_n`` falls mid-KICK and the skid register enters reset one edge
       after ``force_ready`` is still 1, so a packet is taken and lost.
     - serious
     - Staged reset: port flops close one edge before the logic enters reset
       and open one edge after it leaves.
     - ``reset_kick`` and ``reset_out`` runs with the bench's port checks
       during reset; first-cycle access after reset
   * - DR-7
     - Gated flops get no edge during reset, so a merge-buffer valid bit that
       powered up at 1 merges stale data.
     - serious
     - Every clock gate is open while reset is asserted; minimum ``rst_n``
       low time of four cycles.
     - gate-level simulation from random and all-ones starts (sign-off
       ``gatesim``); four-state reset simulation ``scripts/reset_xcheck.sh``
   * - DR-8
     - A stale force packet accepted in the first cycle after reset starts a
       step on half-updated positions.
     - serious
     - Reset leaves the unit locked; force packets are dropped with
       ``status_error[1]`` until a configuration completes.
     - ``reset_kick`` run
   * - DR-9
     - ``pos_ready`` drops during OUT with reads in flight behind a one-entry
       buffer: packets are lost.
     - serious
     - Eight-entry position FIFO; reads issued against credits including
       those in flight.
     - ``workload`` run with ``+stall`` and ``reset_out`` run
   * - DR-10
     - Halos of edge-flush macros counted outside the core gave 44.7%
       utilization instead of 46%.
     - minor
     - Only halo parts inside the core are subtracted.
     - ``scripts/check_floorplan.py`` at placement, in CI
   * - DR-11
     - ``step_cycles`` counted from the first force packet would hide DIR.
     - minor
     - ``step_cycles`` is the interval between the last position packets of
       successive steps.
     - workload run's ``FIGURE step_cycles`` and the goal
       ``bench_step_cycles``
   * - R-1
     - With water and a sulfate ion in one box, ``S_i`` of an S-O bond is
       about 2.3 and saturates in Q2.18, so a bond at its exact length gets a
       right-hand side of -0.21 and is moved, with no flag.
     - serious
     - Every ``S_i``-scaled value (direction, reference length) is stored at a
       quarter and restored by shifts in the products. Supported range stated
       in the specification (``S_i < 8``, ``d_i < 1``).
     - model range test against floating-point LINCS; ``corners`` run
   * - R-2
     - Reset in the middle of a configuration, then the source sends the rest
       of the old configuration including CFG_DONE: the unit is armed on
       partly loaded tables.
     - serious
     - CFG_START added; after reset every packet but CFG_START is dropped
       with ``status_error[1]``, and CFG_DONE counts only after a CFG_START
       since that reset.
     - ``reset_cfg`` run; model packet-rule tests
   * - R-3
     - Port budgets had no stated clock reference, and 350 ps of insertion
       exceeds the 284 ps that ``force_ready`` has after its budget.
     - serious
     - Port delays count from the mean clock arrival at the unit's
       registers; the integration notes give that latency per corner as a
       requirement on the chip clock tree.
     - sign-off timing (``sdc`` and ``clocks`` checks); integration notes
   * - R-4
     - ``scan_en`` held constant in both timing modes leaves its tree to
       every scan flop and clock gate untimed.
     - serious
     - The ``shift`` mode holds only ``test_mode``; ``scan_en`` switches and
       is timed with its 0 to 445 ps window.
     - ``constraints/shift.sdc``; sign-off timing in ``shift``
   * - R-5
     - With seven lanes, all lanes read their own words of spare bank 7 in
       one slot; six of them get the wrong constraint and six writes are
       lost.
     - serious
     - Spare group s goes to lane ``s mod L`` at position ``s mod P``, so at
       most one lane works on a spare bank at a position.
     - position table in ``rtl/icu_pkg.sv``; model lane-count invariance
       test at 6, 7 and 8 lanes
   * - R-6
     - At six lanes with N_C = 233, lane 4 takes constraint 232 alone in
       spare group 10 (bank 7) in the last round, which was exempt from the
       spare-bank hold, and its write meets lane 3's held round-9 writes on
       bank 7's write port in the cycle the last round starts.
     - serious
     - RHS and ROT end with a closing round that carries no group; no round
       is exempt, and the closing round waits for pending spare-bank writes
       of the round before.
     - ``partial`` run (third configuration); ``scripts/spare_write_sweep.py``
       at 6, 7 and 8 lanes (run ``sweep-1``)
   * - R-7
     - A full box whose corrections never merge (a ring per bank, no two
       bonds of a group on one atom) makes 1,024 atom RAM accesses a SCATTER
       and takes 7,022 cycles a step at six lanes against 6,608.
     - serious
     - none: SCATTER is bound by the single-port atom RAM; the miss stands
       in the sign-off's pending list
     - workload run on that box, ``FIGURE step_cycles`` (run ``step-1``);
       model test of its merge pattern

Figures at hand-off
-------------------

The fixes above hold in the routed design of sign-off run ``signoff-7``
(release 1.1, which ended ``SIGNOFF PASS``) and in the layout of RTL
``dfe3b26`` built by run ``layout-17``. Its sign-off run ``signoff-17b`` ended
``SIGNOFF OPEN``, so that layout is not signed off: every check passed but
``goals``, which is open on the step cycles. Clock pin slew at TT is 50.7 ps
against 60 ps in signoff-17. The workload step takes 7,022 cycles against the 6,608 allowed on a
box that merges no correction (R-7, run ``step-1``), and took 6,534 on the
ring-molecule box of signoff-7 (DR-1 to DR-3). Port budgets count from the
mean clock arrival at the registers, 284.5 ps at SS and 188.1 ps at FF in
signoff-17, and the 348 port registers lie within 13.7 ps of it at SS (R-3,
Pilaster-ICU integration notes, section Clock). In ``shift``, which leaves
``scan_en`` free, the worst setup at SS is +522.7 ps, on the ``rst_n``
bound. Setup at SS in ``func`` has +4.5 ps and hold at FF +3.5 ps in
signoff-17. Every timing figure that rests on the SRAM views is an estimate.
