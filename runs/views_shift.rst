Hand-off views with the shift mode and the rst_n bound (views-shift)
====================================================================

Chip integration times its scan shift and its reset distribution against the
hand-off views of Pilaster-ICU. The released views carry timing models of mode
``func`` only, and their ``rst_n`` arc is the reset synchronizer's clocked
setup, without the maximum-delay bound that both SDCs put on ``rst_n``. The
threshold ECO changes only cell thresholds on the released final database and
writes its own views, with ``eco/views.tcl``, ``eco/block_model.tcl`` and the
rules of ``eco/views.mk``. The released ``flow/views.tcl`` and
``flow/block_model.tcl`` stay as they are, because they key the released
build. The ECO's views add the models of mode ``shift`` and carry the
``rst_n`` bound.

Run views-shift wrote the ECO's views from the final database of signoff-7
(release build, ``final.odb``, ``final.spef`` and ``final.gds`` linked into a
scratch build folder, with a stand-in leakage stamp). The ECO moves no cell,
wire or pin, so the structure of its views is the same. The extended
read-back then ran on these views, on the released views of signoff-7 and on
a damaged copy.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pilaster_icu_func_ss_max.lib``, ``pilaster_icu_func_ss_min.lib``,
       ``pilaster_icu_func_ff_max.lib``, ``pilaster_icu_func_ff_min.lib``
     - timing models of mode ``func``, late and early clock-to-output at SS and
       FF, libraries of the same names
   * - ``pilaster_icu_shift_ss_max.lib``, ``pilaster_icu_shift_ss_min.lib``,
       ``pilaster_icu_shift_ff_max.lib``, ``pilaster_icu_shift_ff_min.lib``
     - timing models of mode ``shift``, likewise
   * - ``model_func.sdc``, ``model_shift.sdc``
     - the copies of each mode's SDC that the models are timed with
   * - ``pilaster_icu.lef``, ``pilaster_icu.v``, ``pilaster_icu_ss.spef``,
       ``pilaster_icu_ff.spef``, ``pilaster_icu_func.sdc``,
       ``pilaster_icu_shift.sdc``
     - as in the released views

The abstract, the netlist and both SDCs of views-shift are byte for byte those
of the release build. The SPEFs differ only in their header's date. The
``func`` libraries differ from the released ones in the library comment and
in the ``rst_n`` setup tables only.

The ``func`` session of each corner extracts the parasitics and writes the
corner's SPEF, the ``shift`` session of that corner reads it, and the slow
``func`` session also writes the abstract and the netlist. Each mode's SDC has
a session of its own, as before.

Shift mode
----------

The ``shift`` models are timed with a copy of the shift SDC without
``set_driving_cell``: ``shift_clk`` at 5000 ps, ``test_mode`` held at 1 by the
SDC's case analysis, ``scan_en`` free, and the same port delays, derates and
loads. The ``func`` models free ``scan_en`` and ``test_mode`` as the released
ones do. Every arc counts from the ``clk`` pin with zero port delays, so the
period drops out, and the two modes' tables differ by at most 0.002 ps. They
are separate libraries all the same, so that a chip timer loads the pair of
the mode it times and the library names say which.

The scan arcs are those of ``scan_in[0]`` to ``scan_in[7]`` and ``scan_en``
(setup and hold) and of ``scan_out[0]`` to ``scan_out[7]`` (late and early
clock-to-output), 68 arcs with both edges.

rst_n bound
-----------

Cause
~~~~~

``rst_n`` is asynchronous and enters the synchronizer's first stage
``u_reset.stage1``. Both SDCs bound it with ``set_max_delay
-ignore_clock_latency`` of 889 ps from the pin and remove its hold check.
``flow/block_model.tcl`` leaves the bound out and gives ``rst_n`` the clocked
setup of that flop: the delay from the pin plus the flop's setup, less the
clock insertion at the flop. At SS that is -202.9 ps for a rising ``rst_n``
at 0 ps transitions. A chip that bounds its reset network as the SDCs bound
``rst_n``, with a maximum delay that ignores clock latency, takes the model's
setup arc as the library setup at the pin. On the released views it
therefore reads the block's part of the path 251.8 to 258.7 ps short at SS and
172.8 to 177.6 ps short at FF, and nothing shows it.

Fix
~~~

The bound can be carried correctly as a Liberty arc. ``eco/views.tcl`` keeps
the ``rst_n`` bound in the model's SDC, and ``eco/block_model.tcl`` takes
``rst_n``'s setup figure as the bound less the slack of that path delay check,
instead of the period less the slack. The arc is then the delay from the pin
to ``u_reset.stage1`` plus its setup, with no insertion taken off, and it does
not change with the ``clk`` transition. At 0 ps transitions it is 48.9 ps
rising and 38.7 ps falling at SS, 26.0 and 19.4 ps at FF.

A maximum delay at the top that ends at the model's ``rst_n`` pin, ignoring
clock latency, then gets the bound less the arc, which is the block's own
check with the chip's network in front of it. We tried this first on a
two-pin test cell in ``sta``, with the bound given ``-from`` the driving port
and ``-to`` the model's pin (the report shows the arc as ``library setup
time``), and then on the real models in the read-back below, in OpenROAD and
in ``sta``. A top that leaves out the bound and times ``rst_n`` as a clocked
input reads the arc pessimistic by the clock insertion at the synchronizer,
so the arc is optimistic in neither use.

Other carriers were weighed and not taken. The hand-off SDC already holds the
bound, but a chip timer that reads the block as a Liberty cell does not read
the block's SDC. Liberty has no maximum-delay arc and no way to mark an arc as
free of clock latency, and a clocked setup arc shifted by the insertion is
right only at the one clock arrival it was measured with.

As a cross-check by hand, not part of the read-back, sign-off's figure for the
bound counts from the SDC's reference register (283.6 ps at SS) and keeps the
27 ps setup uncertainty: 889 - 283.6 - 27 - 48.9 = 529.5 ps, against the
+529.3 ps that signoff-7 reports.

Read-back
---------

``scripts/check_views.sh`` now takes the modes that the views must carry,
``--modes func`` or ``--modes func,shift``, and ``--rst-bound`` when the
``rst_n`` arc must carry the bound. It fails on a missing mode or library, on a
library of a mode that is not listed, and on any missing arc:

- Libraries: four per listed mode, named ``pilaster_icu_<mode>_<corner>_<side>``.
  For ``func`` the released file names without the mode are taken when the
  named files are absent, and the library name inside must still give the
  mode.
- Block figures: one session per corner and mode, with that mode's hand-off
  SDC, taken first without the ``rst_n`` bound (clocked setup) and then with
  it (``rst_n bound``, the bound less the path delay slack).
- Model figures: every arc of each mode is compared as before, in OpenROAD and
  in ``sta``, with the two libraries also read swapped.
- ``rst_n bound``: with ``--rst-bound`` the top applies ``set_max_delay
  -ignore_clock_latency`` with the SDC's value from its ``rst_n`` port and
  ``set_false_path -hold``, and the figure is compared with the block's within
  5 ps. The same arc must be at least the block's clocked setup when the top
  times ``rst_n`` as a clocked input. Without ``--rst-bound`` the arc is
  compared with the clocked setup, and an ``INFO`` line gives how far a top
  that applies the bound would read it short.
- Scan arcs: all 68 arcs of the 17 scan pins must be present in model and
  block at both operating points.
- Untimed arcs: an arc that neither side has fails, unless the SDC leaves it
  without a check (every arc of ``test_mode``, the hold of ``rst_n``).

The released views pass as what they are with ``--modes func``. The
Makefile's call needs only that argument.

Results
-------

"Before" is the read-back of the released views of signoff-7 with ``--modes
func`` and "after" that of the views of views-shift with ``--modes func,shift
--rst-bound``. Timing figures are the largest difference between model and
block over all readings, at 0 ps with 10 fF and at 30 ps with 30 fF. The
``shift`` figures equal the ``func`` ones to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - check
     - before, SS
     - before, FF
     - after, SS (both modes)
     - after, FF (both modes)
   * - libraries
     - ``func``, released names
     - 
     - ``func`` and ``shift``
     - 
   * - input setup (without ``rst_n`` after)
     - 0.21 / 0.17 ps, 236 arcs
     - 0.19 / 0.17 ps
     - 0.21 / 0.17 ps, 234 arcs
     - 0.19 / 0.17 ps
   * - input hold (234 arcs)
     - 0.20 / 0.20 ps
     - 0.16 / 0.11 ps
     - 0.20 / 0.20 ps
     - 0.16 / 0.11 ps
   * - output late and early (234 arcs each)
     - 0.07 / 1.04 ps
     - 0.07 / 0.93 ps
     - 0.07 / 1.04 ps
     - 0.07 / 0.93 ps
   * - output transition
     - 0.69 / 1.89 ps
     - 0.31 / 1.52 ps
     - 0.69 / 1.89 ps
     - 0.31 / 1.52 ps
   * - clock tree path
     - 0.15 / 0.28 ps
     - 0.04 / 0.17 ps
     - 0.15 / 0.28 ps
     - 0.04 / 0.17 ps
   * - ``rst_n`` arc
     - clocked setup, -202.9 ps rise
     - -146.8 ps rise
     - bound, 48.9 ps rise, 0.17 / 0.34 ps off
     - 26.0 ps rise, 0.20 / 0.15 ps off
   * - ``rst_n`` under a top-level bound
     - **short by 251.8 to 258.7 ps** (``INFO``)
     - **short by 172.8 to 177.6 ps**
     - within 0.34 ps
     - within 0.20 ps
   * - ``rst_n`` as a clocked input
     - equal to the block
     - 
     - pessimistic by 251.6 to 258.4 ps
     - 173.0 to 177.5 ps
   * - scan arcs
     - 68 of 68
     - 68 of 68
     - 68 of 68 in each mode
     - 68 of 68
   * - result
     - ``PASS``, 171 checks
     - 
     - ``PASS``, 372 checks
     - 

Lines of the passing run on the ECO's views::

    CHECK VIEWS PASS liberty_files mode shift: late and early library at SS and FF (pilaster_icu_shift_ss_max.lib, pilaster_icu_shift_ss_min.lib, pilaster_icu_shift_ff_max.lib, pilaster_icu_shift_ff_min.lib)
    CHECK VIEWS PASS model_func_ss rst_n bound, nominal (0 ps, 10 fF): 2 arcs, largest difference 0.17 ps (rst_n bound fall), tolerance 5.0 ps
    CHECK VIEWS PASS model_func_ss rst_n clocked, nominal (0 ps, 10 fF): as a clocked input the bound's arc is pessimistic by 251.8 and 251.6 ps (rise, fall)
    CHECK VIEWS PASS sta_model_shift_ff_swapped scan arcs, loaded (30 ps, 30 fF): all 68 setup, hold and clock-to-output arcs of the 17 scan pins present in model and block
    CHECK VIEWS RESULT PASS, every check passed on .../views (modes func,shift, rst_n setup under its bound)

Lines of the run on the released views::

    CHECK VIEWS PASS liberty_files mode func: late and early library at SS and FF (pilaster_icu_ss_max.lib, pilaster_icu_ss_min.lib, pilaster_icu_ff_max.lib, pilaster_icu_ff_min.lib)
    CHECK VIEWS INFO model_func_ss rst_n under its bound, nominal (0 ps, 10 fF): model -202.865 -213.261, block 48.924 38.701 ps (rise, fall), so a top that applies the bound to these views reads rst_n short by 251.8 252.0 ps
    CHECK VIEWS RESULT PASS, every check passed on .../views (modes func, rst_n setup clocked)

Damaged views
-------------

A copy of the views of views-shift was damaged by
``tests/cases/views/damage_views.py``, which writes the damaged libraries and
links the other files of the good views. ``tests/cases/views/run.sh`` runs
the read-back on the copy with ``--modes func,shift --rst-bound`` and looks
for the expected lines. The read-back exited 1 with ``CHECK VIEWS RESULT
FAIL, 52 failed checks``.

.. list-table::
   :header-rows: 1

   * - damage
     - failing lines
   * - FF ``shift`` libraries, late and early, left out
     - ``liberty_files mode shift: cannot read .../pilaster_icu_shift_ff_max.lib``
       and ``_min.lib``, ``model_shift_ff cannot read``, likewise in the
       three ``sta`` readings
   * - SS ``shift`` late library: setup arc of ``scan_in[3]`` deleted
     - ``model_shift_ss input setup ... scan_in[3] setup rise: model none,
       block -70.302``, ``scan arcs ... 66 of 68 present``, in OpenROAD and
       ``sta`` at both points, and reading warning STA-1111
   * - SS ``shift`` early library: clock-to-output of ``scan_out[6]`` deleted
     - ``model_shift_ss output early ... scan_out[6] early rise: model 686.5,
       block 599.9 ps``, ``sta_model_shift_ss_swapped output late ...
       scan_out[6] late rise: model none``, ``scan arcs ... 64 of 68
       present``, reading warning STA-1111
   * - SS ``func`` late library: ``rst_n`` setup 20 ps lower, an optimistic
       bound
     - ``model_func_ss rst_n bound ... rst_n bound rise: model 28.9, block
       48.9 ps``, at both points, in OpenROAD and ``sta``
   * - FF ``func`` early library: ``rst_n`` setup arc deleted
     - ``sta_model_func_ff_swapped rst_n bound ... rst_n bound rise: model
       0.0, block 26.0 ps``, ``rst_n clocked ... no setup figure (model 'none
       none', block '-146.972 -153.572')``, reading warning STA-1111
   * - FF ``func`` late library: ``rst_n`` setup 250 ps lower, about the
       insertion taken off as in a clocked arc
     - ``model_func_ff rst_n bound ... rst_n bound rise: model -223.8, block
       26.0 ps``, ``rst_n clocked ... below the block's clocked setup: {rise:
       model -223.8, block -147.0 ps}``

Every damage was found, and the undamaged parts of the damaged libraries
still passed (for example ``model_shift_ss output late`` and the ``rst_n``
bound read from the SS early library). The SS ``rst_n`` arc lowered by 20 ps
still passed the clocked check, as it should, because it stays above the
clocked setup.

The first run of ``run.sh`` met 13 of its 15 expectations. Both misses were
in the expected form of a line, not in the read-back, which failed on both
damages. A ``-min`` library without an arc lends the ``-max`` library's arc,
so the deleted early clock-to-output of ``scan_out[6]`` showed as the late
figure (686.5 against 599.9 ps) and not as a missing one. A bound whose pin
has no setup arc ends there with no setup, so the top read ``rst_n`` at
0.0 ps and not as untimed. The two expectations were changed to these forms,
a reading-warning expectation was added, and the run was repeated. The
read-back printed the same 52 failing lines, and ``run.sh`` ended with
``16 passed, 0 failed``.

The released views of signoff-7 were also read back as if they were the
ECO's, with ``--modes func,shift --rst-bound``. That run exited 1 with
``CHECK VIEWS RESULT FAIL, 28 failed checks``: the four ``shift`` libraries
(``liberty_files mode shift: cannot read .../pilaster_icu_shift_ss_max.lib``
and the six ``shift`` model readings), and ``rst_n bound ... rst_n bound
rise: model -202.9, block 48.9 ps`` in every ``func`` reading. At SS the
clocked check failed too, by 0.1 ps (``model -202.9, block -202.8 ps``),
because it allows no tolerance and the released arc is the clocked setup
itself.

Commands and run times
----------------------

The views, in a scratch makefile that includes ``flow/flow.mk``, sets
``ECO_BUILD``, ``LEAKAGE_KEY`` and ``ECO_ORFS_RUN`` (``ORFS_RUN`` with the
scratch build folder) and includes ``eco/views.mk``::

    make -j2 -f <scratch makefile> FLOW_THREADS=2 eco_views
    scripts/check_views.sh --modes func,shift --rst-bound --work <work folder> --threads 2 \
      <build folder>/views <build folder>/final/final.gds
    scripts/check_views.sh --modes func --work <work folder> --threads 1 \
      <release build>/views <release build>/final/final.gds
    scripts/check_views.sh --modes func,shift --rst-bound --work <work folder> --threads 1 \
      <release build>/views <release build>/final/final.gds
    tests/cases/views/run.sh <build folder>/views <build folder>/final/final.gds <work folder>

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - wall time
     - largest session
   * - ``eco_views``, six sessions, two at once
     - 2 per session
     - 12 min 29 s
     - 3.4 GB
   * - read-back of the ECO's views
     - 2 per session
     - 9 min 19 s
     - 1.9 GB
   * - read-back of the released views
     - 1 per session
     - 6 min 41 s
     - 1.9 GB
   * - released views read as the ECO's
     - 1 per session
     - 12 min 43 s
     - 1.9 GB
   * - damaged copy, each of two runs
     - 1 per session
     - 12 min 51 s, 13 min 24 s
     - 1.9 GB

The read-back runs two block sessions at once. With ``--threads 2`` it used
4.5 cores on average over its run, more than the four threads it was given,
so the thread count does not bound it exactly.

Not checked
-----------

- The views were written from the released final database, not from an ECO
  database, because the ECO stage had not run. ``make eco_views`` ran through
  a scratch makefile with a stand-in leakage stamp, not through
  ``eco/eco.mk``, and only the sessions were timed, not a rebuild on a new
  key.
- The ``rst_n`` bound is compared at the two operating points only, and
  against OpenSTA's handling of a path delay check at a model pin. Other chip
  timers were not tried.
- A missing ``rst_n`` setup arc reads as 0 ps under the bound at the top, so
  the bound comparison alone would not catch it if the block's figure were
  below the 5 ps tolerance. The clocked check and the reading warnings catch
  it, as in the damaged copy.
- A missing arc in one library of a pair is read from the other library by
  the timer. The read-back finds it by its value and by the reading warning,
  and the scan arc count alone does not.
- The chip-level value of the bound is the chip's choice. The read-back uses
  the SDC's 889 ps, and the arc does not depend on it.
- The ``shift`` and ``func`` models are each compared with block figures of
  their own mode, and the two agree. Nothing here times the block in a mode
  that the two SDCs do not describe.
- The clocked check of ``rst_n`` has no tolerance. An arc that equals the
  clocked setup can fail it by the table's interpolation error (0.1 ps on the
  released views), which is on the safe side.
- The items of the earlier read-back record stay unchecked: the SPEF against
  a new extraction, the netlist's function, the method of the clock tree path
  arcs, other grid points, fill and the SRAM layout.
