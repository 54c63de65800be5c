Leakage stage on the routed database of layout-14 (leakage-stage-1)
===================================================================

The layout of run layout-14 has no leakage ECO, so its standard cells leak
as release 1.1's did: 1.43 mW at TT in the workload run of signoff-14,
against 1.288 mW for release 1.2. The flow now has a stage ``leakage``
between ``vt_eco`` and ``finish`` that applies the ECO's method to every
new layout.

Stage
-----

``flow/leakage.tcl`` reads ``vt_eco.odb`` and the parasitics that the eco
stage extracted (``reports/eco.spef``), and writes ``leakage.odb``, which
the finish stage now reads. The method, margins and exclusions are those of
the leakage ECO (record "Leakage ECO on the released database", section
Method):

- SLVT cells go to LVT, then LVT cells, those of the first step included,
  to RVT, in batches of 2,000 ranked by leakage saved at SS per ps of slack
  spent.
- Setup at SS keeps 5 ps, hold at both corners 6 ps or its value before the
  stage where that is lower, and the slew and capacitance misses stay at
  their count before the stage.
- Registers, clock gates and every cell with a pin on a clock net keep
  their cells. Cells go by the timer's names, so that the escaped brackets
  of the database's names do not hide them from the take-back.

The stage differs from the ECO in three points:

- It writes no DEF, GDS or SPEF, since the finish stage writes them.
- A batch that the check takes back whole, because a failing path has no
  swap of the batch on it or beside it, is tried again in halves, each
  under the same check, down to pieces of 100 swaps. The whole take-back
  restores the state before the batch, so each half starts from a clean
  state.
- An input below the 5 ps setup margin gets no swaps, because no batch
  could pass the check. The stage then prints a line that says so and
  writes its input unchanged. This case was not run.

``flow/threshold.tcl`` holds the procedures that the vt_eco and leakage
stages share, and ``flow/vt_eco.tcl`` sources it instead of its own copies.

Refactored vt_eco stage
-----------------------

The vt_eco stage of commit ``a4cac55`` (copied with ``libraries.tcl`` to a
scratch folder) and that of commit ``9a035e6`` ran one after the other on
layout-14's ``eco.odb`` and ``reports/eco.spef``, each in its own scratch
build folder, with four threads::

    make -f flow/flow.mk flow_script FLOW_SCRIPT=<old copy>/vt_eco.tcl ICU_BUILD=<scratch>/vt_old FLOW_THREADS=4
    make -f flow/flow.mk flow_script FLOW_SCRIPT=flow/vt_eco.tcl ICU_BUILD=<scratch>/vt_new FLOW_THREADS=4

Both runs wrote ``vt_eco.odb`` with the same SHA-256, which is also that
of layout-14's own ``vt_eco.odb``, and the same 262 lines that begin with
``VT_ECO`` (SHA-256 of the lines taken from each log with ``grep
'^VT_ECO'``). Their swap list and their two timing reports are equal as
well.

.. list-table::
   :header-rows: 1

   * - output
     - old stage
     - new stage
   * - ``vt_eco.odb``, SHA-256
     - ``e6dac4d19c7fbdc2e9ac0f8752fc689f22912c0b1edab524e0e3d6981ac12687``
     - the same
   * - ``VT_ECO`` lines, SHA-256
     - ``4260ee274f00f8ac354e54cd4e2b03f9e957ccbdc6d87ad20692ac37ae2ac366``
     - the same
   * - ``vt_eco_swaps.txt``, SHA-256
     - ``3081208f68688557``
     - the same
   * - run time, peak memory
     - 9.8 min, 3.5 GB
     - 34.0 min with about 25 stopped by the memory guard, 3.5 GB

Run
---

The leakage stage ran alone on layout-14's ``vt_eco.odb`` and
``reports/eco.spef`` in a scratch build folder::

    make -f flow/flow.mk flow_script FLOW_SCRIPT=flow/leakage.tcl ICU_BUILD=<scratch> FLOW_THREADS=4

It took 52.8 minutes of wall time and 3.9 GB at most, of which about 37
minutes were spent stopped by the machine's memory guard while the detailed
route of another build held 40 GB. A first attempt was killed at 13
minutes, in the fifth batch of the first step, for the same reason. Its
lines (``runs/excerpts/leakage_stage_1.txt``, the log's lines that begin
with ``LEAKAGE``)::

    LEAKAGE before slow setup_ps 5.1 hold_ps 13.5 tns_ps 0.0
    LEAKAGE before fast setup_ps 136.8 hold_ps 2.7 tns_ps 0.0
    LEAKAGE before liberty_leakage_ss_nw RVT 197312.2 LVT 198502.8 SLVT 2162348.0 total 2558163.0
    LEAKAGE step SL tried 17661 no_slack 3510 swapped 13841 taken_back 310
    LEAKAGE after_slvt slow setup_ps 5.0 hold_ps 13.3 tns_ps 0.0
    LEAKAGE step L tried 25271 no_slack 9836 swapped 14786 taken_back 649
    LEAKAGE after slow setup_ps 5.0 hold_ps 13.2 tns_ps 0.0
    LEAKAGE after fast setup_ps 135.6 hold_ps 2.7 tns_ps 0.0
    LEAKAGE after slow shift_hold_ps 13.2
    LEAKAGE after fast shift_hold_ps 2.7
    LEAKAGE after max_slew_violations 0 max_cap_violations 0
    LEAKAGE after liberty_leakage_ss_nw RVT 230574.0 LVT 172864.1 SLVT 876911.3 total 1280349.4
    LEAKAGE swapped 21917 taken_back 959

Of the 959 swaps taken back, 874 broke setup, one broke hold, and 84 were
the last piece of a batch taken back whole. That batch was the ninth of the
second step (1,372 swaps after the setup take-back). Its halves and their
halves passed in turn, and 1,255 of its swaps were kept::

    LEAKAGE batch L.9 tried 1372 kept 0 whole_back 1339 setup_ps 5.0
    LEAKAGE batch L.9.1 tried 669 kept 0 whole_back 669 setup_ps 5.0
    LEAKAGE batch L.9.1.1 tried 334 kept 334 whole_back 0 setup_ps 5.0
    LEAKAGE batch L.9.1.2 tried 335 kept 0 whole_back 335 setup_ps 5.0
    LEAKAGE batch L.9.1.2.1 tried 167 kept 167 whole_back 0 setup_ps 5.0
    LEAKAGE batch L.9.1.2.2 tried 168 kept 0 whole_back 168 setup_ps 5.0
    LEAKAGE batch L.9.1.2.2.1 tried 84 kept 84 whole_back 0 setup_ps 5.0
    LEAKAGE batch L.9.1.2.2.2 tried 84 kept 0 whole_back 84 setup_ps 5.0
    LEAKAGE batch L.9.2 tried 670 kept 670 whole_back 0 setup_ps 5.0

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - SLVT to LVT
     - 7,131
   * - SLVT to RVT (both steps)
     - 6,710
   * - LVT to RVT
     - 8,076

Results
-------

The Liberty figure is the kit's state-independent leakage at SS, summed
over the standard cells by the stage itself. The leakage ECO's run
(leakage-eco-1) on release 1.1 is beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-14, before
     - layout-14, after the stage
     - release 1.1, after the ECO
   * - Liberty leakage at SS, standard cells
     - 2.558 mW
     - 1.280 mW (-50.0%)
     - 2.764 to 1.328 mW (-51.9%)
   * - of which SLVT
     - 2.162 mW
     - 0.877 mW
     - 2.374 to 0.903 mW
   * - cells changed
     - 
     - 21,917
     - 23,522
   * - setup at SS / FF, flow's timer
     - +5.1 / +136.8 ps
     - +5.0 / +135.6 ps
     - +5.0 / +128.4 ps
   * - hold at SS / FF, both modes
     - +13.5 / +2.7 ps
     - +13.2 / +2.7 ps
     - +16.8 / +6.0 ps
   * - slew and capacitance misses
     - 0
     - 0
     - 0

Finish
------

The finish stage then ran on the stage's ``leakage.odb`` in the same
scratch folder (``FLOW_SCRIPT=flow/finish.tcl``, four threads), in 6.4
minutes and 4.9 GB. It placed the fillers, found no antenna violation,
streamed the GDS and read its own extraction at both corners::

    FINISH nets renamed 0
    FINISH slow setup worst_slack_ps 5.0 tns_ps 0.0
    FINISH slow hold worst_slack_ps 13.2 tns_ps 0.0
    FINISH fast setup worst_slack_ps 135.6 tns_ps 0.0
    FINISH fast hold worst_slack_ps 2.7 tns_ps 0.0

These equal the leakage stage's own figures on the eco stage's extraction,
as layout-14's finish lines (+5.1, +13.5, +136.8 and +2.7 ps) equal its
vt_eco stage's.

Workload leakage
----------------

``scripts/leakage_report.py`` compared layout-14's final database with the
finish stage's output, with the activity file of signoff-14's power check,
which names pins that no swap renames (``--threads 4``, 3.3 minutes,
3.0 GB). Its lines are in ``runs/excerpts/leakage_report_stage_1.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-14
     - after the stage
     - release 1.1 to 1.2 (leakage-eco-1)
   * - standard-cell leakage at SS
     - 1.803 mW
     - 0.904 mW (-49.9%)
     - 1.914 to 0.932 mW (-51.3%)
   * - standard-cell leakage at TT
     - 0.2715 mW
     - 0.1241 mW (-54.3%)
     - 0.2895 to 0.1279 mW (-55.8%)
   * - SLVT cells, SS and TT
     - 19,800, 1.501 and 0.245 mW
     - 5,959, 0.604 and 0.099 mW
     - 22,095 to 6,142
   * - leakage at TT, SRAM macros included
     - 1.432 mW
     - 1.284 mW
     - 1.450 to 1.288 mW

The stage thus brings the new layout to the leakage of release 1.2, below
the ECO's goal of 1.30 mW, in the report's figures. Sign-off has not read
it. The largest shares at SS are now the scan flops (``SDFHx1``, 11.5%),
which stay RVT, and the clock tree's SLVT cells (``ICGx5``, ``BUFx4f``,
``ICGx4``, ``BUFx12``), which the stage leaves alone.

Not checked
-----------

- Sign-off, the clock report and the port insertion check were not run
  on the finish stage's output, so the clock figures and sign-off's
  electrical and leakage checks are not known for it.
- The workload leakage used signoff-14's activity, which was simulated on
  layout-14's netlist. The swaps change no function, but the activity of a
  new layout's own sign-off run was not taken.
- Of the stage's guards, only the missing extraction was provoked: run on
  a scratch folder with ``vt_eco.odb`` and no ``reports/eco.spef``, the
  stage stopped with ``no extracted parasitics of the eco stage`` and make
  exited 2. The error for a cell without a Liberty figure and the line for
  an input below the setup margin were not provoked.
- TT is not loaded in the stage, and hold is judged in mode ``func``, as in
  the ECO. Hold at FF stays at the +2.7 ps that the vt_eco stage left,
  below the 6 ps kept for chip-level timing.
- The last 84 swaps of the halved batch were given up at the 100-swap
  floor, and the path that no swap could be blamed for was not looked at.
