Read-back of the hand-off views (views of finish-4)
===================================================

``scripts/check_views.sh VIEWS_DIR GDS_FILE`` reads each hand-off view back
with the tool that will consume it: the abstract LEF, the netlist, the SPEF of
each corner and the SDC of each mode in OpenROAD and OpenSTA, the Liberty
models in OpenSTA as one instance of a small top, and the GDS in KLayout. It
prints a ``CHECK VIEWS PASS`` or ``CHECK VIEWS FAIL`` line for every check and
exits nonzero if any failed. A missing file, a session that stops early or a
warning while a view is read counts as a failure.

Rules
-----

- Pins: every netlist port is a LEF signal pin and a pin of both Liberty
  cells, with the same direction, and the LEF has no other signal pin.
- Edges, from the port table of the interface specification: ``force_*``
  west, ``pos_*`` and ``status_*`` east, ``clk``, ``rst_n``, ``scan_*`` and
  ``test_mode`` south. Signal pins lie on M1 to M7 on a layer whose preferred
  direction crosses their edge, and VDD and VSS are supply pins on M9.
- Timing: each input's setup and hold and each output's late and early
  clock-to-output at 10 fF, from the model in a one-instance top against the
  block's own timing (final netlist, the corner's SPEF, the functional SDC with
  its derates, zero port delays). The tolerance is 5 ps, below the 8 ps hold
  uncertainty, so that an arc that is off cannot hide a hold miss at the top.
- GDS: one top cell ``pilaster_icu`` whose box equals the LEF size, a pin
  shape for every LEF pin box and a label for every pin.

The views below are those of finish-4 (route-2, RTL ``87274d4``).

Results
-------

These figures come from ``run_current.log``, a full run of an earlier version
of the scripts. That version did not yet have the read-step markers, the
failure for a figure with no arc compared, or the final number formats, and
its checks were otherwise the same. With the final script, we then re-ran the
abstract session and the SS model session on finish-4 (``t_abstract.log``,
``t_model.log``). They gave the same PASS and FAIL lines and no warnings in the
marked reading steps. The damaged run below also used the final script, and
it read the same finish-4 netlist, SPEFs and functional SDC without warnings.
We did not repeat the full run on finish-4 with the final script. For the last
20 minutes the machine had less than 10 GB of memory free, with the detailed
router running.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - state
   * - netlist, SPEF read
     - no warnings
     - no warnings
     - pass
   * - LEF pins against the netlist
     - 237 of 237, directions equal
     -  
     - pass
   * - VDD, VSS on M9
     - 11 + 11 shapes
     -  
     - pass
   * - edges
     - west M4 108, east M4 109, south M5 20
     -  
     - pass
   * - layers M1 to M7, access direction
     - all
     -  
     - pass
   * - Liberty pins
     - 237 of 237
     - 237 of 237
     - pass
   * - input setup, 236 arcs
     - 236 off, 13.8 to 121.4 ps (``scan_en``)
     - 236 off, 9.6 to 85.8 ps
     - **fail**
   * - input hold, 234 arcs
     - 234 off, 16.5 to 26.0 ps (``pos_ready``)
     - 234 off, 11.0 to 16.3 ps
     - **fail**
   * - output late, 234 arcs
     - 8 off, up to 11.1 ps (``status_error[1]``)
     - 11 off, up to 8.1 ps
     - **fail**
   * - output early, 234 arcs
     - 234 off, 56.2 to 86.7 ps (``force_ready``)
     - 234 off, 31.8 to 48.3 ps
     - **fail**
   * - SDC func, shift
     - ``core_clk`` 889 ps, ``shift_clk`` 5000 ps, no warnings
     -  
     - pass
   * - GDS top, bounding box
     - ``pilaster_icu``, (0 0 235.008 187.920)
     -  
     - pass
   * - GDS pin shapes, labels, extras
     - 259 of 259, 239 of 239, none
     -  
     - pass


Findings:

- **The input setup and hold arcs carry no derate.** With the derates
  removed, the block's figures match the model's to 0.00 ps at both corners,
  for every one of the 236 setup and 234 hold arcs. With the SDC's 0.95/1.05 derates, the block
  needs more. At SS, for example, ``force_data[0]`` has a setup of -44.7 ps in
  the block and -65.1 ps in the model, and a hold of 162.8 ps against
  144.2 ps. A top-level timer that uses the model is therefore optimistic at
  every input. In setup the error is 13.8 to 121.4 ps at SS and 9.6 to
  85.8 ps at FF. In hold it is 16.5 to 26.0 ps at SS and 11.0 to 16.3 ps at
  FF. The largest setup error is at ``scan_en``, whose path runs through a chain
  of about 20 buffers. The output arcs do carry the derates.
- **Each output arc has a single table, and it holds the late value.** A hold
  check at the top then uses the late clock-to-output. At SS the block's early
  figure is 56 to 87 ps below the model (``force_ready`` rise: 459.9 ps in the
  block, 546.5 ps in the model). At FF it is 32 to 48 ps below. These views
  give no value that is safe for hold at the block's outputs.
- **Output late arcs are off by 5 to 11 ps on a few pins.** At SS there are
  8: ``scan_out[4..7]`` fall, ``status_error[1]`` rise and fall, ``status_idle``
  fall and ``pos_data[95]`` rise. At FF there are 11, on ``scan_out[4..7]``,
  ``status_error[1]`` and ``status_idle``. The model is early on all of them
  except ``pos_data[95]`` (6.4 ps late), so it is optimistic for setup at the
  top. The other 226 (SS) and 223 (FF) late arcs are within 5 ps. We have not traced the cause. A likely
  one is the internal wire from the port buffer to the pin, which the model's
  load table does not describe.
- The Liberty cells declare VDD and VSS as input signal pins rather than
  ``pg_pin``s (INFO).
- The Liberty cell area is 22,003.3 um2. The LEF footprint is 44,162.7 um2
  (INFO, not checked).
- The LEF obstructions reach y = 185.855 um, not the full 187.920 um height,
  so the top 2.065 um of the block is open on every layer in the abstract. We
  found this by reading the file, and the script does not check it.

Damaged views
-------------

``make_damaged.sh`` builds
``damaged/``. The netlist, SPEFs and functional SDC
are links to build3, and the other views are changed copies. The run went to
``run_damaged.log`` and exited 1 with `CHECK VIEWS RESULT FAIL, 25 failed
checks`.

::

./make_damaged.sh
scripts/check_views.sh --work work_damaged --threads 1 \
  damaged damaged/final_damaged.gds
::

    
    | damage | failing lines |
    |---|---|
    | LEF: ``pos_valid`` moved from the east edge to x = 0 | ``lef_edges ... pos_valid (M4 at 0.000,96.480, not on the east edge)``. ``gds_pins ... pos_valid (M4, named force_data[51])`` (the moved box lands on a force pin). ``gds_labels ... pos_valid`` |
    | LEF: ``scan_in[0]`` moved from M5 to M8 | ``lef_layers 1 signal pin shapes above M7: scan_in[0] (M8)``. ``lef_access ... scan_in[0] (M8 on the south edge)``. ``gds_pins``, ``gds_labels`` |
    | LEF: VSS deleted | ``lef_supply VSS is not a pin of the abstract``. ``gds_extra ... (VSS)`` |
    | LEF: extra signal pin ``spare_in`` | ``lef_pins ... 1 LEF signal pins not in the netlist (spare_in)``. ``lef_edges 1 pins in no port group``. ``read_pilaster_icu_ss`` and ``read_model_top_*`` warnings (ORD-2001, ORD-2002). ``gds_pins``, ``gds_labels`` |
    | SS Liberty: ``pos_valid`` ``cell_rise`` +20 ps at every load | ``model_ss output late ... pos_valid late rise: model 581.0, block 560.8 ps`` (9 off instead of 8) |
    | FF Liberty: pin ``status_idle`` deleted | ``liberty_pins pilaster_icu_ff: 1 netlist ports missing (status_idle)``. ``read_pilaster_icu_ff`` (STA-1110), ``read_model_top_ff`` (STA-0201). ``status_idle`` is on one side only in ``model_ff`` |
    | shift SDC: period 4000 ps, ``get_ports {no_such_port}`` | ``sdc_shift clock shift_clk on 'clk', period 4000 ps, expected shift_clk on clk at 5000 ps``. ``read_sdc_shift 1 warnings`` (STA-0366) |
    | GDS: M1 box out to x = 236 um, ``clk`` label deleted | ``gds_bbox (0.0000 0.0000 236.0000 187.9200) um, LEF SIZE 235.008 by 187.920``. ``gds_labels ... clk`` |
    
    The netlist and SPEF were not damaged. A netlist port missing from the LEF or
    Liberty is covered by the same comparison as ``spare_in`` and ``status_idle``,
    seen from the other side.
    
    Not checked
    -----------
    
    - The SPEF is checked only by being read without warnings and used for the
      block figures. It is not compared with a new extraction, because no
      extraction was run.
    - The netlist is not compared with the final database or the RTL for
      function.
    - The timing comparison uses one load, 10 fF. Other points of the output
      tables, the transition tables, pin capacitances and the min/max clock tree
      path arcs (241.5/264.7 ps and 300.4/323.6 ps at SS) are not compared.
    - Only the functional mode has a model, so no ``shift`` timing is checked
      through a model.
    - The exception on ``rst_n`` (max delay of one period without clock latency) is
      not in the model and is not compared. The model's ``rst_n`` setup is compared
      with the synchronizer's clocked setup instead.
    - In the GDS, the contents of the SRAM macro cells are not checked (the kit
      has no layout for them), and neither are the LEF obstructions.
    - Both block sessions read the hand-off functional SDC. The shift SDC is only
      read back and checked for its clock.
    
