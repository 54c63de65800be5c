Pilaster-ICU integration notes
==============================

Pilaster-ICU is a flat ASAP7 hard macro of 235.008 x 187.920 um with one
clock (``clk``), nine SRAM macros and about 114,000 standard cells (114,079
at synthesis). The accelerator places 32 copies. The ports, packets and
configuration are defined in the Pilaster-ICU interface specification, and the
floorplan, power grid and scan in the Pilaster-ICU specification.

These notes describe the hand-off of the signed-off releases, 1.1 and its
leakage ECO 1.2. The layout of the later RTL ``dfe3b26`` (run ``layout-14``)
is not signed off, and its figures stand in the Pilaster-ICU specification,
section Measured results.

Each figure in these notes names the run that made it. The figures come
from sign-off run ``signoff-7``, which ended ``SIGNOFF PASS``: one ``make
signoff`` from a clean checkout that reused the stages up to the eco stage
from the build of the release run ``signoff-6`` by their content keys, then
ran the threshold ECO stage, the finish stage, the views, the whole sign-off
and the project's own checks. The threshold ECO changed only cell
thresholds, so the clock tree, placement, routing, pins and scan chains are
those of signoff-6, and figures named after finish-6, signoff-5 or
signoff-6 below that concern them are also those of signoff-7. Figures that
rest on the typical-only SRAM views are marked as estimates. A later run
can replace the clock figures with one command (see Clock).

Views
-----

``make views`` writes the hand-off views into ``build/pilaster_icu/views``:
the abstract LEF, the Liberty timing models, the final netlist, the SPEF of
each corner and the SDC of each mode. The threshold ECO writes its own views
of the same kind into the ``views`` folder of its build folder with ``make
eco_views`` (``eco/views.tcl``, ``eco/block_model.tcl`` and ``eco/views.mk``).
The GDS, with fill, is ``final/final.gds`` of the same build folder. Every
figure that rests on the two SRAM models is an estimate, because their
Liberty views are typical only and are derated by 10% at every corner.

The ECO's views carry timing models of both modes, ``func`` and ``shift``,
and hold the maximum-delay bound of ``rst_n`` in the ``rst_n`` setup arc.
Each mode and corner has two files, one with the late clock-to-output for
setup and one with the early clock-to-output for hold. Both carry the same
setup and hold arcs at the inputs. The figures in this section are from run
views-shift, the ECO's view writers on the final database of signoff-7.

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

The views of signoff-7 carry mode ``func`` only. Their files are named
without the mode (``pilaster_icu_ss_max.lib``) and hold the same libraries,
``pilaster_icu_func_ss_max`` and so on, and their ``rst_n`` arc is the clocked
setup described below.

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
first stage that ignores clock latency. The ECO's models carry that bound in
the ``rst_n`` setup arc: the delay from the pin to ``u_reset.stage1`` plus
that flop's setup, with no clock insertion taken off. At 0 ps transitions it
is 48.9 ps for a rising and 38.7 ps for a falling ``rst_n`` at SS, and 26.0
and 19.4 ps at FF. The chip applies the bound at the block's pin, with no hold
check, for example::

    set_max_delay -ignore_clock_latency 889 -to [get_pins <instance>/rst_n]
    set_false_path -hold -to [get_pins <instance>/rst_n]

OpenSTA takes the arc as the library setup of that check, so the chip's reset
network gets the bound less the arc. A top that leaves out the bound and
times ``rst_n`` as a clocked input reads the arc pessimistic by the clock
insertion to the synchronizer, 251.6 to 258.4 ps at SS and 173.0 to 177.5 ps
at FF. The views of signoff-7 hold the synchronizer's clocked setup in that
arc instead (-202.9 ps for a rising ``rst_n`` at SS), and a top that applies
the bound to them reads the block's part 251.8 to 258.7 ps short at SS and
172.8 to 177.6 ps short at FF. They must not be timed under the bound, and
their ``rst_n`` arc is checked only as a clocked setup. ``rst_n`` has no hold
arc in either set.

The port timing below is taken from the SDC of each mode and from the
block's own timing in signoff-7, not from the models.

Pins
----

Signal pins sit on three edges at a pitch of 0.096 um, on M4 on the west and
east edges and on M5 on the south edge. Each pin shape is 0.084 um deep and
0.024 um wide. The bits of a bus are not in index order along the edge, so
each pin's position must be taken from the abstract LEF. The spans below are
those of the pin centres in the LEF of finish-5, and the LEFs of signoff-6
and signoff-7 give the same counts, layers and spans.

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
registers). Seven clock gates also capture port inputs (``pos_ready`` into
the position FIFO's gate among them) and are not counted, because a gate
receives its clock ahead of its flops.

.. list-table:: Insertion at the port registers, run signoff-7 (``make port_insertion``)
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
     - 273.1
     - 267.2
     - 299.0
     - 269.5
     - 278.3
     - 284.4
   * - FF
     - 348
     - 184.8
     - 178.1
     - 204.2
     - 180.9
     - 190.6
     - 195.2

The edge columns give the mean over the registers behind each edge. The
earliest port registers are the force port's head and skid registers
(``u_seq.head_data``, ``u_seq.skid_data``), and the latest are the scan chain
ends in lane 5. The clock trim of eco-6 slowed the subtree of the free flops
at the west edge, so the west mean at SS rose from 260.8 ps in finish-5 to
269.5 ps.

The SDC's budgets count from the register nearest the mean of all 17,012
flops (clock gates and RAM pins left out), which is 283.6 ps at SS and
194.1 ps at FF in the same sessions. Signoff-5, signoff-6 and signoff-7 read
283.6 and 194.1 ps. The port registers arrive earlier than that reference, by 10.5 ps
at SS and by 9.3 ps at FF. The slacks in Port timing are timed against the reference. If
the chip tree aligns the outside registers to the port registers' mean
instead, the inputs gain that difference in setup and lose it in hold, and
the outputs lose it in setup and gain it in hold.

The clock checks of signoff-5 to signoff-7 put the port registers within
16.4 ps of the mean at SS (at most 44.5 ps, 5% of the period), 16.6 ps at TT
and 16.0 ps at FF.

Port timing
-----------

The delays are those of ``constraints/func.sdc``, and ``constraints/shift.sdc``
sets the same ones against its 5 ns clock. The setup uncertainty is 27 ps and
the hold uncertainty 8 ps. Inside the unit the force port thus has
889 - 578 - 27 = 284 ps and the position and status ports 462 ps. The slacks
are those of the block in sign-off run signoff-7, mode ``func``, as the
worst endpoint whose worst path starts or ends at the port group. They count
from the SDC's reference register (see Clock). The table is generated from
that run's slack dumps by ``scripts/port_table.py <timing folder> --rst
--worst``. In signoff-4 each group's TT slack lay between its SS and FF
slacks; the TT column was not read for signoff-6 and signoff-7.

.. list-table:: Port budgets and slack, mode func, run signoff-7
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
     - +3.0
     - +129.3
     - +50.8
     - +25.0
   * - force_valid in
     - west
     - 578 / 0
     - +6.3
     - +137.5
     - +80.4
     - +32.9
   * - force_ready out
     - west
     - 578 / 0
     - +35.0
     - +157.9
     - +186.2
     - +91.4
   * - pos_ready in
     - east
     - 400 / 0
     - +24.6
     - +204.4
     - +193.4
     - +97.4
   * - pos_valid out
     - east
     - 400 / 0
     - +157.7
     - +318.2
     - +251.6
     - +117.3
   * - pos_data out
     - east
     - 400 / 0
     - +187.3
     - +337.9
     - +129.4
     - +57.3
   * - status_error out
     - east
     - 400 / 0
     - +85.9
     - +254.9
     - +281.4
     - +137.3
   * - status_idle out
     - east
     - 400 / 0
     - +94.2
     - +263.5
     - +306.1
     - +160.7
   * - scan_in in
     - south
     - 445 / 0
     - +111.2
     - +220.9
     - +28.5
     - +8.3
   * - scan_out out
     - south
     - 445 / 0
     - +21.8
     - +197.2
     - +251.5
     - +125.6

force_data setup SS: +3.0 ps, force_data[5] -> u_seq.head_data[5]$_DFFE_PP_/D
force_data setup FF: +129.3 ps, force_data[94] -> u_seq.head_data[94]$_DFFE_PP_/D
force_data hold SS: +50.8 ps, force_data[26] -> u_seq.head_data[26]$_DFFE_PP_/D
force_data hold FF: +25.0 ps, force_data[103] -> u_seq.head_data[103]$_DFFE_PP_/D
force_valid setup SS: +6.3 ps, force_valid -> u_seq.skid_valid$_SDFFE_PP0P_/D
force_valid setup FF: +137.5 ps, force_valid -> u_seq.skid_valid$_SDFFE_PP0P_/D
force_valid hold SS: +80.4 ps, force_valid -> u_seq.head_valid$_SDFFE_PN0P_/D
force_valid hold FF: +32.9 ps, force_valid -> u_seq.head_valid$_SDFFE_PN0P_/D
force_ready setup SS: +35.0 ps, u_seq.force_ready$_SDFFE_PN0P_/QN -> force_ready
force_ready setup FF: +157.9 ps, u_seq.force_ready$_SDFFE_PN0P_/QN -> force_ready
force_ready hold SS: +186.2 ps, u_seq.force_ready$_SDFFE_PN0P_/QN -> force_ready
force_ready hold FF: +91.4 ps, u_seq.force_ready$_SDFFE_PN0P_/QN -> force_ready
pos_ready setup SS: +24.6 ps, pos_ready -> u_atom.u_fifo.used[3]$_SDFF_PN0_/D
pos_ready setup FF: +204.4 ps, pos_ready -> u_atom.u_fifo.used[3]$_SDFF_PN0_/D
pos_ready hold SS: +193.4 ps, pos_ready -> u_atom.u_fifo.u_out_gate.u_cell_clone_6/ENA
pos_ready hold FF: +97.4 ps, pos_ready -> u_atom.u_fifo.u_out_gate.u_cell_clone_6/ENA
pos_valid setup SS: +157.7 ps, u_atom.u_fifo.pos_valid$_SDFF_PN0_/QN -> pos_valid
pos_valid setup FF: +318.2 ps, u_atom.u_fifo.pos_valid$_SDFF_PN0_/QN -> pos_valid
pos_valid hold SS: +251.6 ps, u_atom.u_fifo.pos_valid$_SDFF_PN0_/QN -> pos_valid
pos_valid hold FF: +117.3 ps, u_atom.u_fifo.pos_valid$_SDFF_PN0_/QN -> pos_valid
pos_data setup SS: +187.3 ps, u_atom.u_fifo.pos_data[47]$_DFF_P_/QN -> pos_data[47]
pos_data setup FF: +337.9 ps, u_atom.u_fifo.pos_data[41]$_DFF_P_/QN -> pos_data[41]
pos_data hold SS: +129.4 ps, u_atom.u_fifo.pos_data[88]$_DFF_P_/QN -> pos_data[88]
pos_data hold FF: +57.3 ps, u_atom.u_fifo.pos_data[88]$_DFF_P_/QN -> pos_data[88]
status_error setup SS: +85.9 ps, u_seq.status_error[1]$_SDFF_PN0_/QN -> status_error[1]
status_error setup FF: +254.9 ps, u_seq.status_error[1]$_SDFF_PN0_/QN -> status_error[1]
status_error hold SS: +281.4 ps, u_seq.status_error[0]$_SDFF_PN0_/QN -> status_error[0]
status_error hold FF: +137.3 ps, u_seq.status_error[0]$_SDFF_PN0_/QN -> status_error[0]
status_idle setup SS: +94.2 ps, u_seq.running$_SDFFE_PN0P_/QN -> status_idle
status_idle setup FF: +263.5 ps, u_seq.running$_SDFFE_PN0P_/QN -> status_idle
status_idle hold SS: +306.1 ps, u_seq.running$_SDFFE_PN0P_/QN -> status_idle
status_idle hold FF: +160.7 ps, u_seq.running$_SDFFE_PN0P_/QN -> status_idle
scan_in setup SS: +111.2 ps, scan_in[7] -> g_lane[2].u_lane.stage3_q[19]$_DFF_P_/SI
scan_in setup FF: +220.9 ps, scan_in[7] -> g_lane[2].u_lane.stage3_q[19]$_DFF_P_/SI
scan_in hold SS: +28.5 ps, scan_in[1] -> u_atom.kick_table[181]$_DFFE_PP_/SI
scan_in hold FF: +8.3 ps, scan_in[1] -> u_atom.kick_table[181]$_DFFE_PP_/SI
scan_out setup SS: +21.8 ps, g_lane[2].u_lane.stage4_q[21]$_DFF_P_/QN -> scan_out[6]
scan_out setup FF: +197.2 ps, g_lane[2].u_lane.stage4_q[21]$_DFF_P_/QN -> scan_out[6]
scan_out hold SS: +251.5 ps, u_atom.kick_table[1]$_DFFE_PP_/QN -> scan_out[0]
scan_out hold FF: +125.6 ps, u_atom.kick_table[1]$_DFFE_PP_/QN -> scan_out[0]

Notes on the table:

- In signoff-4 the force inputs missed setup at SS (22 endpoints in the step
  sequencer, worst ``force_data[56]`` into ``u_seq.skid_data[56]``), and in
  signoff-5 and signoff-6 one remained, ``force_data[37]`` into
  ``u_seq.skid_data[37]`` at -8.6 ps. In signoff-7 the force port meets its
  budget: its worst input, ``force_data[5]`` into ``u_seq.head_data[5]``, has
  +3.0 ps at SS, the thinnest setup slack of the block. The force array may
  present ``force_data`` up to 578 ps after the reference edge at SS.
- The threshold ECO of signoff-7 gave the cells of the force-port input
  paths below 5 ps, hold buffers among them, their SLVT twins, so the force
  port's hold at SS fell from +72.3 ps in signoff-6 to +50.8 ps; at FF it
  stays +25.0 ps.
- ``scan_in`` had the thinnest hold of the block in signoff-4, +7.7 ps at FF
  in both modes, and has +8.3 ps in signoff-6 and signoff-7. The thinnest
  hold of the block, +6.0 ps at FF in both modes, is inside it
  (``u_atom.product_carry[16]`` into the scan input of
  ``u_atom.product_sum[15]``); it was +2.2 ps in signoff-5 and signoff-6.
- The hold margins are measured on the block alone, with its own extracted
  parasitics and the SDC's ideal port timing. Flat timing of the chip with
  this block in it was not run here, and with the chip's clock tree and its
  parasitics at the ports it may read a few ps worse; the threshold ECO
  keeps at least 6 ps inside the block for that, and a chip-level hold check
  at FF should include the block.
- ``scan_en`` and ``test_mode`` are held at 0 in ``func``. In ``shift`` only
  ``test_mode`` is held (at 1), and ``scan_en`` at 445 / 0 ps has +3,884.5 ps
  of setup at SS and +131.3 ps of hold at FF in signoff-7. ``test_mode`` is
  reserved and unread in this netlist.
- ``rst_n`` is asynchronous. Its only bound is a maximum delay of 889 ps to
  the synchronizer without clock latency, met by +529.3 ps at SS in
  signoff-7, and it has no hold check.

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

Scan
----

The unit has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, with all
17,012 flops. Shift runs in mode ``shift`` at up to 200 MHz with ``scan_en``
and ``test_mode`` at 1. The clock gates open with ``scan_en``. The scan flops
(``SDFHx1``) have only an inverting output, so a chain with an odd number of
inversions returns the complement of what was shifted in. The lengths and
inversions below are from ``scripts/scan_shift.sh`` on the final database of
sign-off run signoff-7 (finish-5 and signoff-6 gave the same), and the shift through
all eight chains passed there.

.. list-table:: Scan chains, run signoff-7
   :header-rows: 1

   * - chain k
     - flops
     - ``scan_out[k]`` inverted
     - first flop
   * - 0
     - 2,127
     - yes
     - ``u_seq.force_seen[174]``
   * - 1
     - 2,126
     - no
     - ``u_atom.kick_table[181]``
   * - 2
     - 2,127
     - yes
     - ``g_lane[0].u_lane.t1_q[68]``
   * - 3
     - 2,126
     - no
     - ``g_lane[1].u_lane.compute_state_q[1]``
   * - 4
     - 2,127
     - yes
     - ``g_lane[1].u_lane.scat_u[196]``
   * - 5
     - 2,126
     - no
     - ``g_lane[5].u_lane.scat_u[143]``
   * - 6
     - 2,127
     - yes
     - ``g_lane[3].u_lane.scat_u[141]``
   * - 7
     - 2,126
     - no
     - ``g_lane[2].u_lane.stage3_q[19]``

A full load takes 2,127 shift cycles, 10.6 us at 200 MHz. The first stage of
the reset synchronizer (``u_reset.stage1``) sits inside chain 5, not at an
end.

Power
-----

``VDD`` and ``VSS`` enter on the M9 straps. Sign-off's figures below are for
the workload run of the testbench on the box of eight ring molecules, whose
corrections merge (27,703.9 ns), in mode ``func`` at 889 ps and the
TT corner, with activity from a simulation without cell delays, so glitch
power is left out. The SRAM power is what their typical Liberty views give
plus the figures of the sign-off configuration at full activity (3.0 mW for
the atom RAM, 1.2 mW per bank). The standard cells depend on those views too,
through the RAM outputs' slews and activity, so all power and IR drop figures
below are estimates.

.. list-table:: Power, workload run on the ring-molecule box, TT, run signoff-7 (estimates)
   :header-rows: 1

   * - part
     - power (mW)
   * - total
     - 112.7
   * - nine SRAM macros
     - 65.5
   * - standard cells
     - 47.2
   * - of which clock network
     - 13.4
   * - of which sequential
     - 18.9
   * - of which combinational
     - 14.9
   * - leakage, SRAM macros included
     - 1.4

The workload run used 3,122.3 nJ (3,122.1 nJ in signoff-6 and 3,120.9 nJ
in signoff-4), and 32 copies draw about 3.6 W at TT.

The leakage ECO gives the same block 1.288 mW of leakage and 111.9 mW in
all at TT (3,100.0 nJ for the workload run, sign-off run signoff-eco-1). Its
standard cells leak 0.128 mW at TT and 0.932 mW at SS, against 0.290 and
1.914 mW in the release (``scripts/leakage_report.py``, run leakage-eco-1),
so 32 copies leak about 30 mW of standard-cell leakage at SS instead of 61,
with the SRAM macros' typical figure on top. The ECO changes no clock, port
or IR figure in these notes.

The static IR drop was computed by sign-off with ideal supplies on the 11
M9 straps of each rail, at 0.7 V and the workload power above. The limit is 3% per rail, and it is the unit's own
share. Drop in the chip grid above the M9 straps adds to it and must be
budgeted by the chip.

.. list-table:: Static IR drop, run signoff-7 (estimates)
   :header-rows: 1

   * - rail
     - worst drop
     - mean drop
     - worst place
     - limit
   * - ``VDD``
     - 11.3 mV, 1.61%
     - 1.97 mV
     - bank 0 macro, (87.934, 169.104) um
     - 3%
   * - ``VSS``
     - 10.5 mV, 1.50%
     - 1.65 mV
     - bank 3 macro, (199.444, 168.720) um
     - 3%

Open and unchecked
------------------

- The stages up to the eco stage of signoff-7 were reused from the build of
  signoff-6 by their content keys. Run rebuild-11 has since built every
  stage of the released commit into an empty folder, with the same
  databases, DEF, netlist and views.
- Hold was not timed at chip level (see the notes on the port table).
- The figures in these notes were not compared with the Liberty models,
  which the read-back compares with the block's own timing instead.
- The effect of aligning the chip tree to the port registers' mean rather
  than to the SDC's reference is derived from the slacks above and has not
  been timed.
- The insertion is measured on the finish stage's SPEF of signoff-7, while
  sign-off extracts its own. The port registers were not measured at TT, and
  not separately in mode ``shift``, whose tree is the same.
- The abstract's obstruction covers the pin shapes. Pin access by the chip
  router has not been tried.
- Power and IR drop rest on the SRAM views and the sign-off configuration's
  macro figures, and the chip grid's share of the drop is not known here.
