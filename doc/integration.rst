Pilaster-ICU integration notes
==============================

Pilaster-ICU is a flat ASAP7 hard macro of 235.008 x 187.920 um with one
clock (``clk``), nine SRAM macros and about 114,000 standard cells (113,371
at synthesis, run signoff-17). The accelerator places 32 copies. The ports,
packets and configuration are defined in the Pilaster-ICU interface
specification, and the floorplan, power grid and scan in the Pilaster-ICU
specification.

These notes describe the hand-off of the layout of RTL ``dfe3b26`` built by
run ``layout-17``. Its sign-off run ``signoff-17b`` ended ``SIGNOFF OPEN``,
so the layout is not signed off and is not a release. It passed 27 checks and
left ``goals`` open with the step-cycle goal pending (7,022 cycles a step
against 6,608, run step-1). The figures below come from sign-off run
signoff-17 on the same build, whose figures signoff-17b repeats. The earlier releases are 1.1 and 1.2, the
leakage ECO on 1.1. Both carry the spare-bank write fault that RTL
``dfe3b26`` mends (Pilaster-ICU specification, section Lanes and constraint
assignment, and Pilaster-ICU interface specification, section Packets that
meet).

Each figure in these notes names the run that made it. Layout-17 took the
stages from synthesis to detailed route by their keys from the build of run
layout-16, which had taken synthesis to placement from layout-14 and built the
clock tree, global route and detailed route at commit ``701d841``. The eco,
threshold ECO, leakage and finish stages and the views were built anew by
``make views`` at commit ``a107af6`` (run record Layout with the clock leaves
split on the routed extraction). Sign-off run signoff-17 (``signoff run
signoff/pilaster_icu.toml --record``) and the project's own checks ran by
hand on that build, not through ``make signoff``. Figures that rest
on the typical-only SRAM views are marked as estimates.

Views
-----

``make views`` writes the hand-off views into ``build/pilaster_icu/views``
with ``flow/views.tcl`` and ``flow/block_model.tcl``: the abstract LEF, the
Liberty timing models of both modes, the final netlist, the SPEF of each
corner and the SDC of each mode. The GDS, with fill, is ``final/final.gds``
of the same build folder. Every figure that rests on the two SRAM models is
an estimate, because their Liberty views are typical only and are derated by
10% at every corner.

The models cover modes ``func`` and ``shift`` and hold the maximum-delay
bound of ``rst_n`` in the ``rst_n`` setup arc. Each mode and corner has two
files, one with the late clock-to-output for setup and one with the early
clock-to-output for hold. Both carry the same setup and hold arcs at the
inputs.

.. list-table::
   :header-rows: 1

   * - file
     - library
     - mode
     - corner
     - clock-to-output
   * - ``pilaster_icu_func_ss_max.lib``
     - ``pilaster_icu_func_ss_max``
     - ``func``
     - SS
     - late
   * - ``pilaster_icu_func_ss_min.lib``
     - ``pilaster_icu_func_ss_min``
     - ``func``
     - SS
     - early
   * - ``pilaster_icu_func_ff_max.lib``
     - ``pilaster_icu_func_ff_max``
     - ``func``
     - FF
     - late
   * - ``pilaster_icu_func_ff_min.lib``
     - ``pilaster_icu_func_ff_min``
     - ``func``
     - FF
     - early
   * - ``pilaster_icu_shift_ss_max.lib``
     - ``pilaster_icu_shift_ss_max``
     - ``shift``
     - SS
     - late
   * - ``pilaster_icu_shift_ss_min.lib``
     - ``pilaster_icu_shift_ss_min``
     - ``shift``
     - SS
     - early
   * - ``pilaster_icu_shift_ff_max.lib``
     - ``pilaster_icu_shift_ff_max``
     - ``shift``
     - FF
     - late
   * - ``pilaster_icu_shift_ff_min.lib``
     - ``pilaster_icu_shift_ff_min``
     - ``shift``
     - FF
     - early

Of the earlier releases, 1.1 has views of mode ``func`` only, under file
names without the mode and with the synchronizer's clocked setup in the
``rst_n`` arc, while the views of release 1.2's ECO are of the same kind as
these. The read-back of layout-17's views (``scripts/check_views.sh
--modes func,shift --rst-bound``) passed all 372 checks.

Both files of a mode and corner must be read into that corner, the late one
with ``-max`` and the early one with ``-min``::

    read_liberty -corner slow -max pilaster_icu_func_ss_max.lib
    read_liberty -corner slow -min pilaster_icu_func_ss_min.lib

A timer that reads only the late file uses the late clock-to-output for hold
too, which on the views of finish-5 is optimistic by 60 to 87 ps at SS and 35
to 52 ps at FF (10 fF load). Every arc counts from the ``clk`` pin, so the
unit's clock insertion and the 0.95/1.05 derates of its SDC
(0.90/1.10 on the SRAMs) are inside the arcs. A chip-level derate must
therefore leave the ``pilaster_icu`` cells out, for example with
``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on
``[get_lib_cells */pilaster_icu]``. The tables run over the transition at
``clk`` and at the data pins (5 to 100 ps) and over the output load (1.44 to
92.16 fF). The ``clk`` pin also carries the earliest and latest insertion to
the unit's registers and SRAMs as ``min_clock_tree_path`` and
``max_clock_tree_path``.

The ``shift`` models are measured with the shift SDC: ``shift_clk`` at 5 ns,
``test_mode`` held at 1, ``scan_en`` free and the same port delays. The
``func`` models free ``scan_en`` and ``test_mode`` too, so that the scan pins
keep their arcs. Because every arc counts from the ``clk`` pin, the two modes'
arcs differ by at most 0.002 ps in run views-shift. A timer must still load
the pair of the mode that it times, so that the library names match the mode.

``rst_n`` is asynchronous and bounded by a maximum delay to the synchronizer's
first stage that ignores clock latency. The models carry that bound in the
``rst_n`` setup arc: the delay from the pin to ``u_reset.stage1`` plus that
flop's setup, with no clock insertion taken off. At 0 ps transitions the
read-back of layout-17's views reads it as 54.3 ps for a rising and 45.7 ps
for a falling ``rst_n`` at SS, and 27.3 and 21.1 ps at FF. The chip applies
the bound at the block's pin, with no hold check, for example::

    set_max_delay -ignore_clock_latency 889 -to [get_pins <instance>/rst_n]
    set_false_path -hold -to [get_pins <instance>/rst_n]

OpenSTA takes the arc as the library setup of that check, so the chip's reset
network gets the bound less the arc. A top that leaves out the bound and
times ``rst_n`` as a clocked input reads the arc pessimistic by the clock
insertion to the synchronizer, 250.0 to 256.8 ps at SS and 175.7 to 180.2 ps
at FF in the same read-back. ``rst_n`` has no hold arc.

The port timing below is taken from the SDC of each mode and from the
block's own timing in sign-off (see Port timing for the runs), not from the
models.

Pins
----

Signal pins sit on three edges at a pitch of 0.096 um, on M4 on the west and
east edges and on M5 on the south edge. Each pin shape is 0.084 um deep and
0.024 um wide. The bits of a bus are not in index order along the edge, so
each pin's position must be taken from the abstract LEF. The spans below are
those of the pin centres in the LEF of layout-17.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count
     - span along the edge (um)
   * - ``force_valid``, ``force_data``, ``force_ready``
     - west
     - M4
     - 108
     - y = 88.236 to 98.508
   * - ``pos_ready``, ``pos_valid``, ``pos_data``, ``status_error``,
       ``status_idle``
     - east
     - M4
     - 109
     - y = 87.756 to 98.124
   * - ``scan_in``, ``test_mode``
     - south
     - M5
     - 9
     - x = 37.452 to 38.220
   * - ``scan_en``, ``scan_out``
     - south
     - M5
     - 9
     - x = 80.940 to 81.708
   * - ``rst_n``, ``clk``
     - south
     - M5
     - 2
     - x = 139.692, 139.788
   * - ``VDD``
     - supply
     - M9
     - 11 straps
     - x = 6.56 + 21.6 k to 8.16 + 21.6 k (k = 0 to 10)
   * - ``VSS``
     - supply
     - M9
     - 11 straps
     - x = 3.36 + 21.6 k to 4.96 + 21.6 k (k = 0 to 10)

The supply straps are 1.6 um wide and run from y = 2.151 to 185.769 um.
Signals are routed on M2 to M7, and M8 and M9 carry power only. The abstract
obstructs M1 to M9 over the whole die, the pin shapes included.

The SDC drives each input with ``BUFx4_ASAP7_75t_R`` and loads each output
with 10 fF, and the port timing below holds for that drive and load only.

Clock
-----

``clk`` runs at 889 ps in mode ``func`` and at 5 ns in mode ``shift``. The
port budgets of both SDCs count from the mean clock arrival at the unit's
registers, not from the ``clk`` pin. The chip clock tree must therefore
deliver ``clk`` to the pin early by that mean insertion, so that the outside
registers of the force array and of the halo-exchange block see the same edge
as the registers behind the pins. The port registers' own arrival is
measured below, next to that reference.

The port registers are the 348 flops that capture an input or launch an
output through combinational logic, found in the netlist by
``scripts/port_insertion.tcl``. ``clk``, ``rst_n``, ``scan_en`` and
``test_mode`` are left out. Each register's insertion is the midpoint of the
early and the late arrival of the rising edge, which with the SDC's symmetric
5% derates is close to the arrival without derates. ``make port_insertion``
measures it on the routed database with the SPEF of the finish stage, in one
session for each corner, and ``make port_insertion ICU_BUILD=<build folder>``
gives the figures of a later run (run record Clock insertion at the port
registers). Five clock gates also capture port inputs in layout-17 and are
not counted, because a gate receives its clock ahead of its flops.

.. list-table:: Insertion at the port registers, run layout-17 (``make port_insertion``)
   :header-rows: 1

   * - corner
     - registers
     - mean (ps)
     - min (ps)
     - max (ps)
     - west, 215 registers (ps)
     - east, 117 registers (ps)
     - south, 16 registers (ps)
   * - SS
     - 348
     - 281.3
     - 273.0
     - 298.2
     - 281.1
     - 281.3
     - 284.3
   * - FF
     - 348
     - 188.9
     - 179.4
     - 196.0
     - 189.9
     - 187.1
     - 188.0

The edge columns give the mean over the registers behind each edge. The
earliest port register at SS is ``u_atom.u_fifo.pos_valid`` at 273.0 ps,
followed by the end of chain 0 and the start of chain 1 in lane 0
(``g_lane[0].u_lane.u_wb.held_negative`` at 273.6 ps and
``g_lane[0].u_lane.late_exponent_valid_q`` at 274.0 ps), which are also the
earliest at FF (179.4 and 179.9 ps). At both corners the latest are the end
of chain 2 and the start of chain 3 in lane 1 (``g_lane[1].u_lane.scat_u[107]``
and ``g_lane[1].u_lane.scat_u[227]``, 298.2 ps at SS and 196.0 ps at FF).

The SDC's budgets count from the register nearest the mean of all 17,012
flops at each corner (clock gates and RAM pins left out). In signoff-17 that
mean is 284.5 ps at SS and 188.1 ps at FF, the same as the means of all flops
that ``make port_insertion`` gives for layout-17, and the registers nearest
it are ``g_lane[4].u_lane.t1_q[76]`` at SS and
``g_lane[5].u_lane.gather_tag_q[71]`` at FF. The port registers arrive
3.2 ps earlier than the mean of all flops at SS and 0.8 ps later at FF. The
slacks in Port timing are timed against the reference. If the chip tree
aligns the outside registers to the port registers' mean instead, at SS the
inputs gain that difference in setup and lose it in hold, and the outputs
lose it in setup and gain it in hold.

The clock checks of signoff-17 put the port registers within 13.7 ps of the
mean at SS (at most 44.5 ps, 5% of the period), 10.1 ps at TT and 8.6 ps at
FF. ``make clock_report`` on the routed and extracted database of layout-17
gives a skew of 34.6 ps and an insertion of 322.6 ps at SS, against limits
of 40 and 350 ps.

Clock pin slew at TT passes in both modes in signoff-17. The worst pin is
``g_lane[0].u_lane.t2_q[0]`` at 50.7 ps against 60 ps, and none of the 17,012
flops is over. The eco stage splits every clock gate whose flops read over
64 ps at SS on the extraction of the routed database, and in layout-17 it
split five ICGx5 gates in lanes 0, 1, 2 and 5 (run record Layout with the
clock leaves split on the routed extraction). Every clock check passed.

Port timing
-----------

The delays are those of ``constraints/func.sdc``, and ``constraints/shift.sdc``
sets the same ones against its 5 ns clock. The setup uncertainty is 27 ps and
the hold uncertainty 8 ps. Inside the unit the force port thus has
889 - 578 - 27 = 284 ps and the position and status ports 462 ps. The table
gives the slacks of the block in sign-off run signoff-15 on layout-15, mode
``func``, as the worst endpoint whose worst path starts or ends at the port
group. They count from the SDC's reference register (see Clock). The table is
generated from that run's slack dumps by ``scripts/port_table.py <timing
folder> --rst --worst``, and it was not generated again from the dumps of
signoff-17. The worst slacks of the block in signoff-17 are given in the notes
below the table. In signoff-4 each group's TT slack lay between its SS and FF
slacks. The TT column was not read for signoff-15.

.. list-table:: Port budgets and slack, mode func, run signoff-15 (layout-15)
   :header-rows: 1

   * - ports
     - edge
     - delay max / min (ps)
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - force_data in
     - west
     - 578 / 0
     - +0.6
     - +133.9
     - +53.8
     - +5.3
   * - force_valid in
     - west
     - 578 / 0
     - +5.6
     - +144.5
     - +83.2
     - +26.3
   * - force_ready out
     - west
     - 578 / 0
     - +28.9
     - +153.7
     - +193.9
     - +97.5
   * - pos_ready in
     - east
     - 400 / 0
     - +4.1
     - +187.2
     - +196.9
     - +106.7
   * - pos_valid out
     - east
     - 400 / 0
     - +225.7
     - +343.1
     - +200.2
     - +95.2
   * - pos_data out
     - east
     - 400 / 0
     - +166.2
     - +325.6
     - +137.6
     - +62.0
   * - status_error out
     - east
     - 400 / 0
     - +34.7
     - +254.1
     - +271.1
     - +128.1
   * - status_idle out
     - east
     - 400 / 0
     - +43.5
     - +248.2
     - +350.3
     - +175.8
   * - scan_in in
     - south
     - 445 / 0
     - +162.1
     - +269.1
     - +37.2
     - +18.4
   * - scan_out out
     - south
     - 445 / 0
     - +11.8
     - +204.0
     - +231.2
     - +104.2

force_data setup SS: +0.6 ps, force_data[56] -> u_seq.skid_data[56]$_DFFE_PP_/D
force_data setup FF: +133.9 ps, force_data[65] -> u_seq.head_data[65]$_DFFE_PP_/D
force_data hold SS: +53.8 ps, force_data[104] -> u_seq.head_data[104]$_DFFE_PP_/D
force_data hold FF: +5.3 ps, force_data[104] -> u_seq.skid_data[104]$_DFFE_PP_/D
force_valid setup SS: +5.6 ps, force_valid -> u_seq.skid_valid$_SDFFE_PP0P_/D
force_valid setup FF: +144.5 ps, force_valid -> u_seq.skid_valid$_SDFFE_PP0P_/D
force_valid hold SS: +83.2 ps, force_valid -> u_seq.head_valid$_SDFFE_PN0P_/D
force_valid hold FF: +26.3 ps, force_valid -> u_seq.head_valid$_SDFFE_PN0P_/D
force_ready setup SS: +28.9 ps, u_seq.force_ready$_SDFFE_PN0P_/QN -> force_ready
force_ready setup FF: +153.7 ps, u_seq.force_ready$_SDFFE_PN0P_/QN -> force_ready
force_ready hold SS: +193.9 ps, u_seq.force_ready$_SDFFE_PN0P_/QN -> force_ready
force_ready hold FF: +97.5 ps, u_seq.force_ready$_SDFFE_PN0P_/QN -> force_ready
pos_ready setup SS: +4.1 ps, pos_ready -> u_atom.u_fifo.empty$_SDFF_PN1_/D
pos_ready setup FF: +187.2 ps, pos_ready -> u_atom.u_fifo.u_out_gate.u_cell/ENA
pos_ready hold SS: +196.9 ps, pos_ready -> u_atom.u_fifo.pos_valid$_SDFF_PN0_/D
pos_ready hold FF: +106.7 ps, pos_ready -> u_atom.u_fifo.pos_valid$_SDFF_PN0_/D
pos_valid setup SS: +225.7 ps, u_atom.u_fifo.pos_valid$_SDFF_PN0_/QN -> pos_valid
pos_valid setup FF: +343.1 ps, u_atom.u_fifo.pos_valid$_SDFF_PN0_/QN -> pos_valid
pos_valid hold SS: +200.2 ps, u_atom.u_fifo.pos_valid$_SDFF_PN0_/QN -> pos_valid
pos_valid hold FF: +95.2 ps, u_atom.u_fifo.pos_valid$_SDFF_PN0_/QN -> pos_valid
pos_data setup SS: +166.2 ps, u_atom.u_fifo.pos_data[36]$_DFF_P_/QN -> pos_data[36]
pos_data setup FF: +325.6 ps, u_atom.u_fifo.pos_data[43]$_DFF_P_/QN -> pos_data[43]
pos_data hold SS: +137.6 ps, u_atom.u_fifo.pos_data[97]$_DFF_P_/QN -> pos_data[97]
pos_data hold FF: +62.0 ps, u_atom.u_fifo.pos_data[97]$_DFF_P_/QN -> pos_data[97]
status_error setup SS: +34.7 ps, u_seq.status_error[1]$_SDFF_PN0_/QN -> status_error[1]
status_error setup FF: +254.1 ps, u_seq.status_error[1]$_SDFF_PN0_/QN -> status_error[1]
status_error hold SS: +271.1 ps, u_seq.status_error[0]$_SDFF_PN0_/QN -> status_error[0]
status_error hold FF: +128.1 ps, u_seq.status_error[0]$_SDFF_PN0_/QN -> status_error[0]
status_idle setup SS: +43.5 ps, u_seq.running$_SDFFE_PN0P_/QN -> status_idle
status_idle setup FF: +248.2 ps, u_seq.running$_SDFFE_PN0P_/QN -> status_idle
status_idle hold SS: +350.3 ps, u_seq.running$_SDFFE_PN0P_/QN -> status_idle
status_idle hold FF: +175.8 ps, u_seq.running$_SDFFE_PN0P_/QN -> status_idle
scan_in setup SS: +162.1 ps, scan_in[4] -> g_lane[1].u_lane.t1_q[14]$_DFF_P_/SI
scan_in setup FF: +269.1 ps, scan_in[7] -> g_lane[3].u_lane.u_mul.sum_q[25]$_DFF_P_/SI
scan_in hold SS: +37.2 ps, scan_in[0] -> g_lane[0].u_lane.u_mul.carry_q[13]$_DFF_P_/SI
scan_in hold FF: +18.4 ps, scan_in[0] -> g_lane[0].u_lane.u_mul.carry_q[13]$_DFF_P_/SI
scan_out setup SS: +11.8 ps, g_lane[2].u_lane.u_mul.sum_q[20]$_DFF_P_/QN -> scan_out[7]
scan_out setup FF: +204.0 ps, g_lane[2].u_lane.u_mul.sum_q[20]$_DFF_P_/QN -> scan_out[7]
scan_out hold SS: +231.2 ps, u_atom.payload_b[34]$_DFF_P_/QN -> scan_out[1]
scan_out hold FF: +104.2 ps, u_atom.payload_b[34]$_DFF_P_/QN -> scan_out[1]

Notes on the table:

- The force port meets its budget with little to spare. In signoff-17 its
  worst input, ``force_data[83]`` into ``u_seq.skid_data[83]``, has +4.5 ps
  at SS, the thinnest setup slack of the block, where the flow's timer read
  +5.0 ps at the finish stage of layout-17. The force array may present
  ``force_data`` up to 578 ps after the reference edge at SS. In signoff-15
  ``pos_ready`` followed with +4.1 ps into ``u_atom.u_fifo.empty``. Of the
  outputs in signoff-17, ``scan_out[7]`` has the thinnest setup at SS
  (+13.5 ps) and ``pos_data[97]`` the thinnest hold at FF (+60.3 ps).
- The thinnest hold of the block in signoff-17 is +3.5 ps at FF in both
  modes, inside lane 4 (``g_lane[4].u_lane.pass_q[2]`` into the scan input
  of ``g_lane[4].u_lane.pass_q[0]``), as the flow's timer read it after the
  finish stage of layout-17. It is below the 6 ps that the threshold ECO
  stage aims to keep at FF for chip-level timing. On the input ports the
  thinnest hold in signoff-15 was +5.3 ps at FF (``force_data[104]`` into
  ``u_seq.skid_data[104]``), and ``scan_in`` had +18.4 ps. Inside the block
  the thinnest hold at SS is +15.0 ps in signoff-17
  (``g_lane[4].u_lane.compute_step_q[0]`` into the scan input of
  ``g_lane[4].u_lane.issue_slot_q[0]``).
- The hold margins are measured on the block alone, with its own extracted
  parasitics and the SDC's ideal port timing. Flat timing of the chip with
  this block in it was not run here, and with the chip's clock tree and its
  parasitics at the ports it may read a few ps worse. A chip-level hold
  check at FF must include the block, the force port first.
- ``scan_en`` and ``test_mode`` are held at 0 in ``func``. In ``shift`` only
  ``test_mode`` is held (at 1), and ``scan_en`` at 445 / 0 ps has +3,880.0 ps
  of setup at SS and +135.3 ps of hold at FF in signoff-15. ``test_mode`` is
  reserved and unread in this netlist.
- ``rst_n`` is asynchronous. Its only bound is a maximum delay of 889 ps to
  the synchronizer without clock latency, met by +522.7 ps at SS in
  signoff-17 (mode ``shift``), and it has no hold check.

Reset and configuration
-----------------------

``rst_n`` is synchronized inside by four flops. It must be held low for at
least four ``clk`` cycles with the clock running. After it rises, the logic
leaves reset after the third rising edge that samples it high and the port
reset after the fourth, so ``force_ready`` rises within six edges. While the
logic is in reset and for one cycle either side, ``force_ready`` and
``pos_valid`` are 0.

After a reset the unit is locked. It takes all packets and drops each
one other than CFG_START with ``status_error[1]``. A force packet starts a
step only after a full configuration has been sent on the force port in this
order:

1. CFG_START (CONTROL opcode 0x00)
2. SIZES, with the atom count N_A and the constraint count N_C
3. MASS for each mass class in use
4. ATOM_FIELD and ATOM packets for the position, velocity and class of each
   atom
5. CONSTRAINT packets, four words for each constraint
6. CFG_DONE (opcode 0x01)

Steps 3 to 5 may come in any order after SIZES. The banks and the atom RAM
keep their contents through a reset but are not trusted until a new
configuration completes, so the host must send the whole configuration again
after a reset. A CFG_DONE without a CFG_START since the reset is dropped with
``status_error[1]``. The packet formats are in the Pilaster-ICU interface
specification, sections Force packets and Configuration. ``status_error`` is
cleared by ERR_CLEAR or a reset.

``scripts/reset_xcheck.sh`` on the final netlist of layout-17 found no X at
the control outputs after reset, over 90 edges.

Scan
----

The unit has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, with all
17,012 flops. Shift runs in mode ``shift`` at up to 200 MHz with ``scan_en``
and ``test_mode`` at 1. The clock gates open with ``scan_en``. The scan flops
(``SDFHx1``) have only an inverting output, so a chain with an odd number of
inversions returns the complement of what was shifted in. The lengths and
inversions below are from ``scripts/scan_shift.sh`` on the final database of
layout-17, and the shift through all eight chains passed there.
``make check_floorplan`` on its placed database found the same eight lengths.

.. list-table:: Scan chains, run layout-17
   :header-rows: 1

   * - chain k
     - flops
     - ``scan_out[k]`` inverted
     - first flop
   * - 0
     - 2,127
     - yes
     - ``g_lane[0].u_lane.u_mul.carry_q[13]``
   * - 1
     - 2,126
     - no
     - ``g_lane[0].u_lane.late_exponent_valid_q``
   * - 2
     - 2,127
     - yes
     - ``u_atom.a0_u[31]``
   * - 3
     - 2,126
     - no
     - ``g_lane[1].u_lane.scat_u[227]``
   * - 4
     - 2,127
     - yes
     - ``g_lane[1].u_lane.t1_q[14]``
   * - 5
     - 2,126
     - no
     - ``g_lane[4].u_lane.u_wb.held_window[2]``
   * - 6
     - 2,127
     - yes
     - ``g_lane[5].u_lane.wr_data[31]``
   * - 7
     - 2,126
     - no
     - ``g_lane[3].u_lane.u_mul.sum_q[25]``

A full load takes 2,127 shift cycles, 10.6 us at 200 MHz. The first stage of
the reset synchronizer (``u_reset.stage1``) sits inside chain 5, not at an
end.

Power
-----

``VDD`` and ``VSS`` enter on the M9 straps. Sign-off's figures below are for
the workload run of the testbench on the workload box, one ring of 32 atoms in
each bank, whose corrections do not merge (run record Step cycles on a box
whose corrections do not merge), over 29,439.2 ns, in mode ``func`` at 889 ps
and the TT corner, with activity from a simulation without cell delays, so
glitch power is left out. The SRAM power is what their typical Liberty views
give plus the figures of the sign-off configuration at full activity (3.0 mW
for the atom RAM, 1.2 mW per bank). The standard cells depend on those views
too, through the RAM outputs' slews and activity, so all power and IR drop
figures below are estimates.

.. list-table:: Power, workload run on the workload box, TT, run signoff-17 (estimates)
   :header-rows: 1

   * - part
     - power (mW)
   * - total
     - 112.2
   * - nine SRAM macros
     - 65.5
   * - standard cells
     - 46.7
   * - of which clock network
     - 13.4
   * - of which sequential
     - 18.8
   * - of which combinational
     - 14.5
   * - leakage, SRAM macros included
     - 1.28

The workload run used 3,302.5 nJ, and 32 copies draw about 3.6 W at TT.
Release 1.1's figures (signoff-7, 112.7 mW) came from the ring-molecule box,
whose corrections merge, and are not comparable.

The flow's leakage stage, between the threshold ECO and finish stages, applies
the method of release 1.2's leakage ECO to every new layout, so layout-17
needs no separate ECO (run records Leakage stage on the routed database of
layout-14 and Layout with the clock leaves split on the routed extraction).
In layout-17 it moved 22,287 cells to a slower threshold and lowered the
standard cells' Liberty leakage at SS from 2.589 to 1.282 mW, with setup at
SS at +5.0 ps and hold at FF at +3.5 ps in the flow's timer. The SLVT share
is 4.86% of 122,027 cells (``scripts/vt_share.py`` on layout-17). Sign-off
gives 1.284 mW of leakage at TT, SRAM macros included, against 1.288 mW for
release 1.2 (signoff-eco-1) and 1.43 mW for layout-14 without the stage
(signoff-14).

The static IR drop was computed by sign-off with ideal supplies on the 11
M9 straps of each rail, at 0.7 V and the workload power above. The limit is
3% per rail, and it is the unit's own share. Drop in the chip grid above the
M9 straps adds to it and must be budgeted by the chip.

.. list-table:: Static IR drop, run signoff-17 (estimates)
   :header-rows: 1

   * - rail
     - worst drop
     - mean drop, run signoff-15
     - worst place
     - limit
   * - ``VDD``
     - 11.3 mV, 1.62%
     - 1.95 mV
     - bank 0 macro, (87.934, 169.104) um
     - 3%
   * - ``VSS``
     - 10.5 mV, 1.50%
     - 1.63 mV
     - bank 3 macro, (199.444, 168.720) um
     - 3%

Open and unchecked
------------------

- Layout-17 was not built by one ``make signoff`` from a clean checkout. Its
  stages up to detailed route were reused by their keys from layout-16,
  whose stages up to placement are those of layout-14, and only the eco
  stage and the stages after it were built at commit ``a107af6``. No run has
  built every stage of this layout into an empty folder.
- The step-cycle goal is pending, with 7,022 cycles a step against 6,608
  (run step-1).
- Hold at FF is +3.5 ps in signoff-17 and in the flow's timer, below the
  6 ps kept for chip-level timing, and hold was not timed at chip level (see
  the notes on the port table).
- The port table, the slacks of ``scan_en`` in mode ``shift`` and the mean
  IR drop are those of signoff-15 on layout-15. They were not read again for
  signoff-17.
- The figures in these notes were not compared with the Liberty models,
  which the read-back compares with the block's own timing instead.
- The effect of aligning the chip tree to the port registers' mean rather
  than to the SDC's reference is derived from the slacks above and has not
  been timed.
- The insertion is measured on the finish stage's SPEF of layout-17, while
  sign-off extracts its own. The port registers were not measured at TT, and
  not separately in mode ``shift``, whose tree is the same.
- The abstract's obstruction covers the pin shapes. Pin access by the chip
  router has not been tried.
- Power and IR drop rest on the SRAM views and the sign-off configuration's
  macro figures, and the chip grid's share of the drop is not known here.
  The standard-cell leakage of layout-17 at SS was not measured with
  ``scripts/leakage_report.py``.
