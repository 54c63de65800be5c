Read-back of the hand-off views (views of finish-5)
===================================================

Chip integration places 32 copies of Pilaster-ICU and times them from the
hand-off views alone, so every arc of the timing models must be safe and
accurate for setup and for hold at each corner. ``make views`` writes the
views from the routed database of the finish stage (``flow/views.tcl`` and
``flow/block_model.tcl``), and ``scripts/check_views.sh VIEWS_DIR GDS_FILE``
reads each of them back with the tool that will consume it. The check prints
a ``CHECK VIEWS PASS`` or ``CHECK VIEWS FAIL`` line for every check and exits
nonzero if any failed. A missing file, a session that stops early, a warning
while a view is read, a figure that cannot be parsed or a figure on one side
only counts as a failure.

All figures here are from the views of run finish-5 (routed database of eco-5,
RTL ``7dd54d8``). The new views were written by ``make views FLOW_THREADS=2``
in a scratch build folder whose ``final`` folder is that of finish-5. The
stamps of the earlier stages were created by hand there, so that only the
views stage ran.

The views stage then ran in the build of finish-6 (``make views`` with eight
threads, within the run of signoff-5), and the read-back on those views
passed as well: ``CHECK VIEWS RESULT PASS``, 158 checks.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pilaster_icu.lef``
     - abstract with the outline, the signal pins on their edges, VDD and VSS
       on M9 and obstructions over the whole die on M1 to M9
   * - ``pilaster_icu.v``
     - final netlist without fillers and taps
   * - ``pilaster_icu_ss.spef``, ``pilaster_icu_ff.spef``
     - extracted parasitics (one set of extraction rules, so both are equal)
   * - ``pilaster_icu_func.sdc``, ``pilaster_icu_shift.sdc``
     - SDC of each mode, port budgets resolved on the slow corner
   * - ``pilaster_icu_ss_max.lib``, ``pilaster_icu_ss_min.lib``
     - timing model at SS, mode ``func``, late and early clock-to-output
   * - ``pilaster_icu_ff_max.lib``, ``pilaster_icu_ff_min.lib``
     - timing model at FF, mode ``func``, late and early clock-to-output
   * - ``model_func.sdc``
     - the copy of the functional SDC that the models are timed with
   * - ``final/final.gds``
     - layout with fill, written by the finish stage

Each corner's SPEF and models come from a session with that corner alone.
Each mode's SDC is written in a session of its own, because the model
changes the constraints of its session.

Timing models
-------------

``write_timing_model`` is no longer used. ``flow/block_model.tcl`` times the
routed block itself, in the corner's session, with the corner's extracted
SPEF and the functional SDC without ``set_driving_cell`` and without the
maximum-delay bound on ``rst_n``. The derates of the SDC stay in. Port delays
are zero and the clock uncertainty is zero, so every arc counts from the
``clk`` pin and includes the unit's clock insertion. The figures are read
from the slacks at the ports:

- Setup of an input is the period less its worst setup slack, and hold is
  its worst hold slack negated, over a grid of 5, 20, 50 and 100 ps at
  ``clk`` and the same at the input.
- The late and early clock-to-output and the output transition come from the
  worst setup and hold slacks at the output, over the same ``clk``
  transitions and loads of 1.44 to 92.16 fF.
- The ``clk`` pin carries the earliest and latest clock arrival at the
  registers and SRAMs as ``min_clock_tree_path`` and ``max_clock_tree_path``.
- Pin capacitance is that of the input's net, pins and wire.
- The cell area is the footprint of the abstract, and VDD and VSS are
  ``pg_pin`` groups.

The late figures go to the ``_max`` library and the early ones to the
``_min`` library. Both carry the same setup and hold arcs. The library names
give mode, corner and side (``pilaster_icu_func_ss_max``). A top-level timer
reads a corner's pair with ``read_liberty -max`` and ``read_liberty -min``,
as the integration notes describe. We checked that OpenSTA then takes setup
arcs and late delays from the ``-max`` library and hold arcs and early delays
from the ``-min`` library, first on a two-library test cell and then on the
real models in the read-back below, which runs in OpenROAD and in the plain
``sta`` binary. Both read the ``pg_pin`` groups without a warning and keep
them out of the cell's pin list.

Read-back rules
---------------

- Pins: every netlist port is a LEF signal pin and a pin of all four Liberty
  cells, with the same direction. Neither view has another signal pin.
- Edges, from the port table of the interface specification: ``force_*``
  west, ``pos_*`` and ``status_*`` east, ``clk``, ``rst_n``, ``scan_*`` and
  ``test_mode`` south. Signal pins lie on M1 to M7 on a layer whose preferred
  direction crosses their edge, and VDD and VSS are supply pins on M9.
- Obstructions: each of M1 to M9 has an obstruction over the whole die.
- Liberty: the library name matches the file (mode, corner, side), VDD and VSS
  are ``pg_pin`` groups of type ``primary_power`` and ``primary_ground``, and
  the cell area equals the abstract's footprint.
- Timing: the block's own figures (final netlist, the corner's SPEF, the
  hand-off functional SDC with its derates, zero port delays, no driving
  cells, no uncertainty, ``find_timing_paths`` from or to each port) against
  a top with one instance of the model, read with ``-max`` and ``-min`` in
  OpenROAD and in ``sta``. A third reading in ``sta`` swaps the two files and
  compares the top's late figures with the block's early ones and the other
  way round, so that the setup arcs of the early library and the hold arcs
  of the late library are compared too. Every arc is compared: input setup
  and hold, output late and early clock-to-output, late and early output
  transition, the two clock tree path arcs and the input capacitance. This
  is done at two operating points, 0 ps transitions with 10 fF loads (the
  interface specification's load) and 30 ps with 30 fF, which lies between
  the model's grid points. 0 ps lies below the grid, so there the timer
  extends the tables linearly. The tolerance
  is 5 ps, below the 8 ps hold uncertainty, so that an arc that is off cannot
  hide a hold miss at the top, and 0.05 fF for capacitance.
- SDC: each mode's SDC reads on the final netlist without warnings, with
  ``core_clk`` at 889 ps or ``shift_clk`` at 5000 ps on ``clk``.
- GDS: one top cell ``pilaster_icu`` whose box equals the LEF size, a pin
  shape for every LEF pin box and a label for every pin.

Faults and fixes
----------------

**Input setup and hold carried no derate.** ``write_timing_model`` builds its
constraint arcs without the SDC's derates. The earlier record found the
finish-4 models equal to the block without derates to 0.00 ps. On finish-5
the old models were optimistic at SS by up to 36.4 ps in setup and 29.9 ps in
hold (``scan_en``). The new models are measured on the derated block.

**Each output had one table, holding the late clock-to-output.** A hold check
at the top therefore used the late value, up to 85.4 ps above the block's
early one at SS (``force_ready``). The ``_min`` libraries now carry the early
clock-to-output.

**A few late output arcs were 5 to 11 ps off.** The old output tables fit
the arrival at the port buffer's input plus that buffer's delay into a lumped
load, with neither the extracted port wire nor the derate of that stage. For
``scan_out[7]`` fall the old SS table rises by 11.57 ps from 5.76 to
11.52 fF, exactly the change of a lone ``BUFx2_ASAP7_75t_L`` from 34.27 to
45.84 ps at that buffer's input transition of 15.8 ps. We inferred this from
the figures and did not read the tool's source. The error is largest where the port buffer is far from the pin
(``scan_out``, ``status_*``) and grows with the load, so at 30 fF every late
arc was off, by up to 20.8 ps. The new models measure the whole path with the
port net's parasitics.

While measuring, we found that this OpenSTA loses the extracted parasitics of
a port net when ``set_load`` changes after ``read_spef``. On a one-buffer
test, a load set after the SPEF gave the figure of a net without wire, and a
load lower than the previous one was ignored. The figure was right again once
the net's SPEF was read after the load. The model script therefore copies the
output nets' parasitics from the corner's SPEF and reads them again after
each load, and the read-back reads the SPEF after setting each operating
point's loads. ``write_spef -nets`` crashed (signal 11), so it could not make
that copy.

**The LEF obstructions stopped at y = 185.927 um.** With
``-bloat_occupied_layers``, ``write_abstract_lef`` gives each occupied layer
one obstruction over the bounding box of the block's shapes, which ends
1.99 um below the top edge of the 187.920 um die. A chip router could then use
that strip inside the block's outline. ``flow/views.tcl`` now adds an
obstruction of the die's size on M1 to M9 to the session's database before
writing the abstract, and does not write the database back. The read-back
now checks the obstructions.

**VDD and VSS were signal pins in the Liberty cells.** They are now
``pg_pin`` groups. The cell area was also the sum of the cell areas
(21,996.28 um2) and is now the abstract's footprint (44,162.70 um2).

Results
-------

The columns headed "before" are for the views of finish-5 as the earlier
scripts wrote them, with each corner's one library read as both ``-max`` and
``-min``. The abstract and model parts of the present check ran on them by
hand, with the block figures of the run on the new views, because the
netlist, SPEFs and functional SDC of the two sets are the same. The columns
headed "after" are from a full run of ``scripts/check_views.sh`` on the new
views, which ended in ``CHECK VIEWS RESULT PASS``. Timing figures are the
largest difference between model and block, at 0 ps with 10 fF and at 30 ps
with 30 fF.

.. list-table::
   :header-rows: 1

   * - check
     - before, SS
     - before, FF
     - after, SS
     - after, FF
   * - LEF pins, edges, layers, VDD and VSS
     - pass
     - 
     - pass
     - 
   * - LEF obstructions
     - **fail**, M1 to M9 end at 185.927 um
     - 
     - pass, whole die
     - 
   * - Liberty names
     - **fail**, ``pilaster_icu_ss``
     - **fail**, ``pilaster_icu_ff``
     - pass
     - pass
   * - Liberty VDD and VSS
     - **fail**, signal pins
     - **fail**, signal pins
     - pass, ``pg_pin``
     - pass, ``pg_pin``
   * - Liberty area
     - **fail**, 21,996.28 um2
     - **fail**, 21,996.28 um2
     - pass, 44,162.70 um2
     - pass, 44,162.70 um2
   * - input setup (236 arcs)
     - **fail**, 36.4 / 40.5 ps
     - **fail**, 23.5 / 26.2 ps
     - 0.20 / 0.17 ps
     - 0.30 / 0.17 ps
   * - input hold (234 arcs)
     - **fail**, 29.9 / 28.1 ps
     - **fail**, 18.4 / 18.1 ps
     - 0.18 / 0.19 ps
     - 0.13 / 0.12 ps
   * - output late (234 arcs)
     - **fail**, 10.5 / 20.8 ps (13 / 234 off)
     - **fail**, 8.2 / 15.3 ps (19 / 234 off)
     - 0.07 / 1.04 ps
     - 0.07 / 0.93 ps
   * - output early (234 arcs)
     - **fail**, 85.4 / 80.1 ps
     - **fail**, 48.2 / 43.7 ps
     - 0.06 / 0.94 ps
     - 0.06 / 0.84 ps
   * - output transition, late and early
     - **fail**, 4.2 / 13.4 ps
     - **fail**, 3.1 / 9.1 ps
     - 0.69 / 1.89 ps
     - 0.31 / 1.52 ps
   * - clock tree path, early and late
     - **fail**, 15.9 / 24.2 ps
     - **fail**, 11.2 / 18.3 ps
     - 0.15 / 0.28 ps
     - 0.05 / 0.17 ps
   * - input capacitance (120 pins)
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
   * - SDC ``func``, ``shift``
     - pass
     - 
     - pass
     - 
   * - GDS top, box, pin shapes, labels
     - pass
     - 
     - pass
     - 

Lines of the passing run::

    CHECK VIEWS PASS lef_obstructions M1 to M9 obstructed over the whole die (0 0 235.008 187.920)
    CHECK VIEWS PASS liberty_supply pilaster_icu_ss_min: VDD and VSS are pg_pins
    CHECK VIEWS PASS model_ss input setup, nominal (0 ps, 10 fF): 236 arcs, largest difference 0.20 ps (rst_n setup fall), tolerance 5.0 ps
    CHECK VIEWS PASS model_ss output early, nominal (0 ps, 10 fF): 234 arcs, largest difference 0.06 ps (pos_data[57] early fall), tolerance 5.0 ps
    CHECK VIEWS PASS model_ss output late, loaded (30 ps, 30 fF): 234 arcs, largest difference 1.04 ps (pos_data[81] late fall), tolerance 5.0 ps
    CHECK VIEWS PASS sta_model_ff input hold, loaded (30 ps, 30 fF): 234 arcs, largest difference 0.12 ps (force_data[102] hold fall), tolerance 5.0 ps
    CHECK VIEWS PASS sta_model_ss_swapped input setup, nominal (0 ps, 10 fF): 236 arcs, largest difference 0.20 ps (rst_n setup fall), tolerance 5.0 ps
    CHECK VIEWS RESULT PASS, every check passed on .../views

Lines of the run on the old views::

    CHECK VIEWS FAIL model_ss input hold, nominal (0 ps, 10 fF): 234 arcs, largest difference 29.93 ps (scan_en hold rise), 234 off by more than 5.0 ps or on one side only: force_data[0] hold rise: model 119.7, block 140.6 ps; ...
    CHECK VIEWS FAIL model_ss output early, nominal (0 ps, 10 fF): 234 arcs, largest difference 85.38 ps (force_ready early rise), 234 off by more than 5.0 ps or on one side only: force_ready early rise: model 535.8, block 450.4 ps; ...
    CHECK VIEWS FAIL liberty_supply pilaster_icu_ss_max: pg_pins '', expected VDD primary_power and VSS primary_ground

``make views`` took 23 minutes with two threads, about 10 minutes for each
model session and under 2 minutes for each SDC session. It wrote the same
files, byte for byte, as an earlier run of the same sessions by hand. The
passing read-back printed 158 ``PASS`` lines and took 7 minutes 9 seconds
with two threads a session.

Damaged views
-------------

A copy of the new views was damaged as listed below, with links to the good
netlist, SPEFs and functional SDC. ``scripts/check_views.sh`` on it exited 1
with ``CHECK VIEWS RESULT FAIL, 61 failed checks``.

.. list-table::
   :header-rows: 1

   * - damage
     - failing lines
   * - LEF: ``pos_valid`` moved from the east edge to x = 0
     - ``lef_edges ... pos_valid (M4 at 0.000,96.480, not on the east edge)``,
       ``gds_pins ... pos_valid (M4, named force_data[51])``, ``gds_labels``
   * - LEF: ``scan_in[0]`` moved from M5 to M8
     - ``lef_layers``, ``lef_access``, ``gds_pins``, ``gds_labels``
   * - LEF: VSS deleted
     - ``lef_supply VSS is not a pin of the abstract``, ``gds_extra ... (VSS)``
   * - LEF: extra signal pin ``spare_in``
     - ``lef_pins``, ``lef_edges 1 pins in no port group``, reading warnings
       ORD-2001 and ORD-2002, ``gds_pins``, ``gds_labels``
   * - LEF: M6 obstruction cut back to 185.927 um
     - ``lef_obstructions 1 metal layers without an obstruction over the
       whole die ...: {M6 (to 235.008,185.927)}``
   * - SS late library: ``pos_valid`` rise clock-to-output +20 ps everywhere
     - ``model_ss output late ... pos_valid late rise: model 606.5, block
       586.4 ps``, at both points, in OpenROAD and ``sta``
   * - SS late library: ``force_data[0]`` setup rise -20 ps, as with the
       derate lost
     - ``model_ss input setup ... force_data[0] setup rise: model -67.9, block
       -47.9 ps``
   * - SS early library: ``force_ready`` takes the late clock-to-output
     - ``model_ss output early ... force_ready early rise: model 533.8, block
       450.4 ps``, and as a late figure in ``sta_model_ss_swapped``
   * - FF late library: ``pos_ready`` hold rise -20 ps, an arc that a timer
       reads only from the early library
     - ``sta_model_ff_swapped input hold ... pos_ready hold rise: model 63.1,
       block 83.3 ps``, at both points, and in no other line
   * - FF late library: pin ``status_idle`` deleted
     - ``liberty_pins pilaster_icu_ff_max: 1 netlist ports missing
       (status_idle)``, ``model_ff`` late, early and transition on one side
       only, reading warnings STA-1110, STA-1111 and STA-0201
   * - FF early library: ``pg_pin`` VSS deleted
     - ``liberty_supply pilaster_icu_ff_min: pg_pins '{VDD primary_power}'``,
       reading warning STA-1110
   * - shift SDC: period 4000 ps, ``get_ports {no_such_port}``
     - ``sdc_shift clock shift_clk on 'clk', period 4000 ps, expected
       shift_clk on clk at 5000 ps``, ``read_sdc_shift`` (STA-0366)
   * - GDS: M1 box out to x = 236 um, ``clk`` label deleted
     - ``gds_bbox (0.0000 0.0000 236.0000 187.9200) um``, ``gds_labels ...
       clk``

Every damage was found. The netlist and SPEFs were not damaged. A netlist port
missing from the LEF or Liberty is covered by the same comparison as
``spare_in`` and ``status_idle``, seen from the other side.

Commands
--------

On a build folder that has been through ``make finish``::

    make views ICU_BUILD=<build folder> FLOW_THREADS=2
    scripts/check_views.sh --work <work folder> --threads 2 \
      <build folder>/views <build folder>/final/final.gds

The check runs the two block sessions at once, so it uses twice the given
number of threads for its first minutes.

Not checked
-----------

- The SPEF is only read without warnings and used for the block figures. It
  is not compared with a new extraction.
- The netlist is not compared with the final database or the RTL for
  function.
- The block figures of the clock tree path arcs are taken the same way as
  the model script takes them (earliest and latest arrival at the clock pins
  of the registers and SRAMs), so that comparison checks the writing and
  reading of the arcs, not the method. The input capacitance is likewise
  compared with the same net capacitance on both sides.
- The models are compared at two operating points. The other grid points
  and transitions above 30 ps or loads above 30 fF are not compared.
- Only mode ``func`` has a model, so no ``shift`` timing is checked through
  a model. The shift SDC is only read back and checked for its clock.
- The maximum-delay bound on ``rst_n`` is not in the model and is not
  compared. The model's ``rst_n`` setup is the synchronizer's clocked setup.
- ``test_mode`` has no arc in the block or the model (untimed in both), and
  ``rst_n`` has no hold arc (a false path).
- OpenROAD's use of the clock tree path arcs by a chip-level clock tree
  builder was not tried.
- In the GDS, fill is not checked, nor are the contents of the SRAM macro
  cells (the kit has no layout for them).
- The damaged copy was made by a one-off script that is not kept in the
  repository. The table above lists each change it made.
