Pilaster-ICU specification
==========================

Pilaster-ICU integrates and constrains the atoms of one home box of a
molecular dynamics accelerator. A box holds up to 256 atoms and 256 bond
constraints. In each time step the unit takes one force packet per atom,
applies a velocity Verlet kick and drift, solves the bond constraints with
P-LINCS on six solver lanes, applies the position and velocity corrections,
and streams the corrected positions out. It is a flat ASAP7 hard macro with
one clock (``clk``, 889 ps, 1.125 GHz), about 114,000 standard cells and nine
SRAM macros. The lane count (6 to 8) was set at the first synthesis, against
an estimate of 52,000 cells (section Sizes and margins). The accelerator
carries 32 of these units.

The ports, packets and everything seen at them are in the Pilaster-ICU
interface specification. This document covers the algorithm, the arithmetic,
the memories, the units, the pipeline, the schedule, clocking, reset and test,
the floorplan and the power grid. The Python model in ``model/`` defines every
rounding and the seed table, and the RTL matches it bit for bit.

Step algorithm
--------------

A step runs these passes in order. Each pass ends before the next starts.

.. list-table::
   :header-rows: 1

   * - pass
     - work
     - bound by
   * - DIR
     - scaled constraint directions from the positions at the start of the step
     - atom RAM reads, two per constraint
   * - KICK with COUPLE
     - force intake, kick and drift of every atom; meanwhile the lanes form
       the coupling coefficients from the banks
     - atom RAM, read-modify-write per atom
   * - RHS
     - right-hand side from the drifted positions; the solution starts at the
       right-hand side
     - atom RAM reads
   * - EXPAND x 4
     - four sparse matrix-vector terms over each constraint's neighbors
     - bank reads, five per constraint and term
   * - SCATTER
     - first correction to positions and velocities
     - atom RAM read-modify-write
   * - ROT
     - rotation-correction right-hand side from the corrected positions
     - atom RAM reads
   * - EXPAND x 4
     - four terms
     - bank reads
   * - SCATTER
     - second correction
     - atom RAM
   * - OUT
     - one position packet per atom, in atom order
     - atom RAM reads, position FIFO

A step starts when the unit is configured and idle and a force packet is at
the head of the force port. DIR runs first while that packet waits, so the
forces are taken during KICK.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - position, velocity (position units per step), force
     - 32-bit two's complement; position and velocity arithmetic wraps
   * - kick factor
     - 18-bit unsigned, one per mass class
   * - inverse mass w
     - Q2.18, one per mass class, 0 <= w < 2
   * - solver values
     - Q2.18: 20-bit two's complement, value n / 2^18, range -2 to 2 - 2^-18
   * - lane accumulator
     - 44-bit two's complement, products of two Q2.18 values carry 36
       fractional bits (Q.36); it wraps at 44 bits

One position unit is one LSB of Q2.18, so a position difference is already a
solver value once it is saturated to 20 bits. The host chooses the length
unit so that every bond lies between 0.1 and 1.0 (2^18 position units).

Two operators define every rounding:

- ``rne(x, s)``: for ``s > 0``, ``x / 2^s`` rounded to the nearest integer,
  ties to even; for ``s <= 0``, ``x * 2^-s`` exactly.
- ``sat20(x)``: ``x`` clamped to -2^19 .. 2^19 - 1.

Scaling by S
~~~~~~~~~~~~

LINCS scales each constraint i by ``S_i = 1 / sqrt(w_a + w_b)``. With
hydrogen present, ``S_i`` of a heavy-atom bond exceeds 2 (two sulfate oxygens
and a sulfur give about 2.3), which Q2.18 cannot hold. Every stored value that
carries ``S_i`` is therefore stored at a quarter of its value and restored by
shifts in the products that use it:

- ``D_i = S_i B_i / 4``, the scaled unit direction (bank word 2);
- ``SD_i = S_i d_i / 4``, the scaled reference length, written by the host
  (bank word 3).

Right-hand sides, solutions and coupling coefficients are stored at full
value. The supported range follows: ``S_i < 8``, so ``w_a + w_b >= 1/64``
for every constraint, and ``0.1 <= d_i < 1``. In a unit system where
hydrogen has ``w`` near 1.98, this allows atoms up to about 250 times the mass
of hydrogen. The model's range test runs both extremes of ``S_i`` against
floating point, with bonds of 0.3 to 0.9, and runs no bond shorter than 0.3.
The right-hand side ``S_i (l_i - d_i)`` and ``u = S_i B_i sol`` saturate at
2, so one step corrects a deviation from the reference length in full up to
the smaller of ``2 (w_a + w_b)`` and ``2 sqrt(w_a + w_b)``, and a larger one
in part.

Pass arithmetic
~~~~~~~~~~~~~~~

All sums below are exact in the accumulator; only the named roundings lose
bits. Integers stand for the stored fields (Q2.18 values times 2^18). ``dx``
is the pair difference of atom a and atom b of the constraint: each
component ``sat20(x_a - x_b)``, the difference taken modulo 2^32 as a signed
32-bit number. ``w_a`` and ``w_b`` are the inverse masses of the classes in
bank words 2 and 3.

DIR, from the positions at the start of the step::

    L          = dx.dx
    (m1, e1)   = norm2(L)
    (m2, e2)   = norm2(m1*w_a + m1*w_b)
    E          = e1 + e2
    y          = rsqrt(m2)
    D_k        = sat20(rne(dx_k * y, 20 + E))        k = x, y, z

COUPLE, for each neighbor n of constraint i (neighbor j, with the flags
``neg_n`` and ``side_n``)::

    (m, e)     = norm1(D_i . D_j)
    w_s        = side_n ? w_b : w_a
    A_n        = sat20(rne(+-(m * w_s), 14 - e))     minus when neg_n = 1

An absent neighbor gives ``A_n = 0``. ``A_n`` is
``-+ w_s S_i S_j (B_i . B_j)``: the host sets ``neg_n`` to 1 when the shared
atom has the same role (a or b) in both constraints, and ``side_n`` to the
role of the shared atom in constraint i (0 for a, 1 for b).

RHS, from the drifted positions ``dx'``::

    rhs        = sat20(rne(D.dx' - SD * 2^18, 16))
    sol        = rhs

EXPAND term t (t = 1 to 4) reads the neighbors' ping right-hand side in odd
terms and their pong right-hand side in even terms, and writes the other one::

    r          = sat20(rne(sum_n A_n * rhs_n, 18))   absent neighbors add 0
    sol        = sat20(sol + r)

SCATTER, in the lane, then in the atom update unit::

    u_k        = sat20(rne(D_k * sol, 16))
    delta_a_k  = -rne(w_a * u_k, 18)                 w from the atom's own class
    delta_b_k  = +rne(w_b * u_k, 18)
    x += delta, v += delta                           32-bit, wrapping

ROT, from the positions after the first SCATTER ``dx''``::

    (m_t, e_t) = norm1(SD * SD)
    d2x2       = sat20(rne(m_t*w_a + m_t*w_b, 13 - e_t))
    q          = max(0, sat20(rne(d2x2 * 2^18 - dx''.dx'', 18)))
    (m, E)     = norm2(q*w_a + q*w_b)
    y          = rsqrt(m)
    sp         = sat20(rne(q * y, 20 + E))
    rhs        = sat20((SD - sp) * 4)
    sol        = rhs

``d2x2`` is ``2 d^2``, ``q`` is ``2 d^2 - l^2`` and ``sp`` is
``S_i p_i / 4`` with ``p_i = sqrt(2 d_i^2 - l_i^2)``, so
``rhs = S_i (d_i - p_i)``. ``SD^2`` is normalised before it is scaled by the
inverse masses: rounding it at a fixed point kept only 9 to 12 significant
bits for light-atom bonds, and the model's floating-point comparison put O-H
and H-H bonds 37 to 134 position units off. A bond stretched past
``l^2 = 2 d^2`` has no real ``p``; ``q`` is then clamped to 0, so ``p = 0``
and the right-hand side stays continuous.

KICK and drift, for atom i with force ``f`` and kick factor ``k`` of its
class::

    v_k        = v_k + rne(f_k * k, 20)              32-bit, wrapping
    x_k        = x_k + v_k

Because every correction is a separate wrapped 32-bit addition, the order in
which corrections to one atom merge cannot change the result.

Normalisation and reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``norm2(a)`` prepares the reciprocal square root. A value ``a <= 0`` is taken
as 1. With ``h`` the index of the leading one of ``a``,
``e = floor((h - 35) / 2)`` and ``m = floor(a / 2^(18 + 2e))`` (a left shift
when the exponent is negative), so ``m`` lies in [2^17, 2^19), the value
range [0.5, 2), and ``a / 2^36 = (m / 2^18) * 4^e``.

``norm1(a)`` keeps the sign. For ``a = 0`` it gives ``m = 0, e = 0``.
Otherwise, with ``h`` the index of the leading one of ``|a|``,
``e = h - 35`` and ``m = sign(a) * floor(|a| / 2^(18 + e))`` (magnitude
truncated), so ``|m|`` lies in [2^17, 2^18).

``rsqrt(m)`` for ``m`` from ``norm2``::

    y  = SEED[i]    i = m[18] ? 16 + m[17:14] : m[16:13]
    repeat twice:
        t = sat20(rne(y * y, 18))
        u = sat20(rne(3 * 2^36 - m * t, 19))
        y = sat20(rne(y * u, 18))

``SEED[i]`` is ``round(2^18 / sqrt(c_i))`` for the centre ``c_i`` of the
entry's interval (width 1/32 on [0.5, 1), 1/16 on [1, 2)):

.. code-block:: none

   365067 354483 344770 335813 327520 319813 312625 305901
   299593 293660 288066 282780 277775 273026 268513 264216
   258142 250658 243789 237456 231592 226142 221059 216305
   211844 207649 203693 199956 196416 193058 189867 186829

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - use
   * - vector bank
     - ``fakeregfile_128x64``, one read and one write port, 64-bit write mask
     - 8
     - 32 constraints, four words each
   * - atom RAM
     - ``fakeram7_256x256``, single port, no write mask
     - 1
     - one word per atom

The kit ships no usable behavioural model for either macro, so the wrappers
``icu_ram_bank`` and ``icu_ram_atom`` instantiate the macros by name and the
project carries its own models of them with the LEF's pins. A bank read of an
address that is written in the same cycle returns the old word. The design
never reads bits in the cycle they are written (see Slot schedules). The
atom RAM reads or writes in a cycle, never both. Both Liberty views are typical
only, so they are derated 10% at every corner, and every SRAM-based timing and
power figure is an estimate.

Atom word (atom RAM address = atom index):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0, 63:32, 95:64
     - position x, y, z
   * - 127:96, 159:128, 191:160
     - velocity x, y, z
   * - 195:192
     - mass class
   * - 255:196
     - zero

Bank words. Constraint c lives in bank ``c[7:5]`` at addresses
``{c[4:0], word}``:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 7:0, 15:8, 23:16
     - neighbor indices 0, 1, 2 (the constraint's own index means none)
   * - 0
     - 43:24, 63:44
     - solution, right-hand side ping
   * - 1
     - 19:0, 39:20, 59:40
     - coupling coefficients A_0, A_1, A_2
   * - 1
     - 60, 61, 62, 63
     - neg_0, side_0, neg_1, side_1
   * - 2
     - 19:0, 39:20, 59:40
     - D_x, D_y, D_z
   * - 2
     - 63:60
     - mass class of atom a
   * - 3
     - 19:0
     - right-hand side pong
   * - 3
     - 27:20, 35:28
     - atom a, atom b
   * - 3
     - 55:36
     - SD
   * - 3
     - 59:56
     - mass class of atom b
   * - 3
     - 61:60, 62, 63
     - zero, neg_2, side_2

Neighbor indices at or above N_C other than the constraint's own, atom
indices at or above N_A and nonzero bits 61:60 of word 3 are forbidden. The
host writes every word once per configuration. The unit writes D (DIR),
A (COUPLE), the solution and both right-hand sides (RHS, EXPAND, ROT); it
writes no other field. An expansion term reads five words per constraint:
its own words 0 and 1, and word 0 (odd terms) or word 3 (even terms) of each
neighbor.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - step sequencer
     - ``icu_step_seq``
     - force-port skid buffer, packet decoder, configuration state, sizes,
       pass sequencer, round pacing and slot start for the lanes, status
       flags, staged reset, configuration writes to the banks
   * - atom update unit
     - ``icu_atom``
     - atom RAM wrapper, mass-class table, kick and drift, atom-state writes,
       pair-difference generator, correction scatter with merge buffer,
       position FIFO (8 entries) issued against credits
   * - solver lane x NUM_LANES
     - ``icu_lane``
     - 20x20 multiplier in two stages, 44-bit accumulator with clear mux,
       normaliser, 32-entry seed table, row sequencer and pass programs,
       operand store for four interleaved constraints, rounding and
       saturation
   * - vector bank x 8
     - ``icu_bank``
     - bank RAM wrapper, write port from the lane that owns the row (with a
       lane select on spare banks) and from configuration
   * - crossbar
     - ``icu_xbar``
     - arbitration of lane read requests per bank, collision detection, 8:1
       64-bit data select with an output register per lane
   * - wrappers
     - ``icu_ram_bank``, ``icu_ram_atom``, ``icu_clock_gate``, ``icu_sync``
     - the two macros, ICGx1 with its test enable, the reset synchronizer

Instance names are ``u_seq``, ``u_atom`` (with ``u_ram.u_macro``),
``u_xbar``, ``g_bank[k].u_bank`` (with ``u_ram.u_macro``),
``g_lane[k].u_lane`` and ``u_reset``.

Lanes and constraint assignment
-------------------------------

``NUM_LANES`` (L, 6 to 8) is set from the first synthesis. A group is four
constraints of one bank, ``32b + 4g + t`` for thread ``t = 0..3``; a bank has
eight groups. Lane k owns bank k. The lanes step through P = ceil(64 / L)
positions (8, 10 or 11) in lockstep, one group per lane per position.

With fewer than eight lanes the banks L to 7 are spare. Spare group s
(``s = 0 .. 8(8-L) - 1``, bank ``L + s div 8``, group ``s mod 8``) goes to
lane ``s mod L`` at position ``s mod P``. Each lane's own eight groups fill
its remaining positions in increasing order. Since P >= 8, no two lanes work
on one spare bank at one position, and no lane gets two groups at one
position. Lanes never collide on their own rows, and a spare bank's write port
sees one lane at a time. This replaces dealing spare constraints one by one,
which had all lanes read the same spare bank in one slot. Because a lane
gathers the next round while it computes the current one, its writes to a
spare bank for round q are held until round q + 1 has started, and the
sequencer starts no round q + 2 while they are pending. This includes the
last round, whose writes wait for the closing round of RHS and ROT.
DIR would wait too long that way, so its writes of round q go out only in a
four-cycle window chosen by q mod 3, and round q + 3 waits for them. Two
lanes therefore never write one spare bank in a cycle, in any pass.

Lane pipeline
-------------

A lane interleaves the four threads of its current group, one per cycle, so
that a dependent chain of one constraint issues every fourth cycle and the
multiply loop stays full. Each lane operation (op) is a multiply-accumulate
with a writeback at the end of its chain:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - bank address register (lane)
   * - 1
     - RAM read, straight into the 8:1 select at the crossbar and its
       register
   * - 2
     - lane operand register (operand store, bank word, pair difference or
       the previous op's writeback)
   * - 3
     - multiplier stage 1: partial products to carry-save
   * - 4
     - multiplier stage 2: final add and product shift
   * - 5
     - accumulate: a 44-bit add with its clear mux, nothing else

Bank address to accumulator is six cycles of the eight allowed; the two spare
cycles are for wire stages that placement may call for. Writeback (rounding,
saturation, normalisation, seed look-up) works on the accumulator register in
the cycle the thread's next op enters stage 2 and is held in a late-value
register. The next op selects it behind its operand register, at the input of
multiplier stage 1, so it can use the result at once; the result reaches the
operand store one cycle later. This keeps the accumulator-to-operand path to
one cycle of writeback logic, which the first placement showed was needed.

The accumulate is one cycle and each expansion term waits for the previous
term's sums, so the lanes drain at the end of every term (about 12 cycles).

Slot schedules
--------------

COUPLE and EXPAND read neighbor words through the crossbar. All lanes start
these passes on the same cycle (slot 0) and never stall within them, so the
host partitioner can order each neighbor list to avoid collisions. A
position p takes 20 slots in EXPAND and 48 in COUPLE. Within position p,
lane k reads for thread t of its group:

.. list-table::
   :header-rows: 1

   * - pass
     - slot within the position
     - word
   * - EXPAND
     - t
     - own word 0
   * - EXPAND
     - 4 + t
     - own word 1
   * - EXPAND
     - 8 + 4n + t
     - word 0 (odd term) or 3 (even term) of neighbor n
   * - COUPLE
     - t, 4 + t, 8 + t, 12 + t
     - own words 0, 1, 2, 3
   * - COUPLE
     - 16 + 4n + t
     - word 2 of neighbor n

An absent neighbor, a constraint at or beyond the constraint count, and a
position without a group make no request. DIR, RHS, ROT and SCATTER read
only the lane's own rows and cannot collide.

The crossbar serves one request per bank and cycle. When every request to a
bank in a cycle names the same address, each requester gets the word. When
they differ, the lowest-numbered requesting lane's address is read, every
requesting lane receives that word, and ``status_error[0]`` is set. The model
resolves every slot in the same way.

No read meets a write on the same bits: an odd term writes the pong field and
the solution while neighbors read the ping field, an even term writes ping
and the solution while neighbors read pong, and COUPLE writes only the
coefficients.

Atom-bound passes
-----------------

DIR, RHS, ROT and SCATTER run in rounds, one position per round. RHS and ROT
end with a closing round that carries no group, so they take P + 1 rounds. The
sequencer starts a round in all lanes on one cycle once every lane can take
it. In a round each lane reads its own words for the four threads, and for
DIR, RHS and ROT hands its four atom pairs to the atom update unit, which
reads atom a and atom b of each active constraint (two RAM cycles) and returns
the pair difference. A lane gathers round p + 1 while it computes round p.
For SCATTER each lane hands four corrections ``(a, b, u)`` to the atom update
unit. The atom update unit serves the lanes' hand-offs round robin, starting
after the lane it served last, so that no lane's next round overtakes a lane
still waiting on the current one. The first round of a pass starts the cycle
after ``pass_start``.

The scatter merges corrections to one atom in a four-entry merge buffer
before its read-modify-write, and never has two read-modify-writes of one atom
in flight.

Step schedule and throughput
----------------------------

The model computes the cycle schedule from the word layout and the pipeline
depths for 6, 7 and 8 lanes (``make model`` prints it). The statement of
work allows 6,144 cycles a step with eight lanes; with fewer lanes the
lane-bound passes lengthen by 8 / NUM_LANES and the limit is restated by that
rule.

The workload run of the testbench prints ``FIGURE step_cycles N``: the longest
interval between the last position packets of successive steps, with a force
source that presents the next step's packets as soon as the last position has
left and a sink that is always ready. Its box is the slowest placement the
host may choose: each bank holds one ring of 32 atoms, with bond e at group
e mod 8 and thread e div 8, so no two constraints of a group share an atom
and no correction merges. The model's tests check that its merge pattern
has no merge at 6, 7 and 8 lanes.

Clocking, reset and test
------------------------

There is one clock domain. ``clk`` enters on the south edge. Clock gates
(``icu_clock_gate``, ICGx1) sit on each lane, on the atom update unit's
pipeline groups and on the configuration tables. Their test enable is
``scan_en``, and each is open while the logic reset is asserted (enable OR
reset), so the synchronous reset reaches gated flops. The RAM clocks hang on
the register tree. Plan targets, measured by the project's own script at SS
after the tree: skew at most 40 ps, insertion at most 350 ps.

We clone every clock gate next to its flops in the layout. A gate high in the
tree receives its clock 100 to 190 ps before its flops, and its enable path
loses that time. The clock tree flow therefore splits the flops of each gate
into groups of at most 32 by location and gives each group its own ICGx4 with
the same enable and test enable, so that a gate sees its clock only one cell
delay ahead of its flops. The netlist's 33 gates become about 570.

``rst_n`` is asynchronous at the pin and passes a synchronizer of four flops
in ``icu_sync``; it is the only crossing. The logic reset follows the third
stage. The port reset, which holds ``force_ready`` and ``pos_valid`` low, is
asserted one edge before the logic reset and released one edge after it, so
no port completes a transfer while the logic behind it is in reset. ``rst_n``
must stay low for at least four ``clk`` cycles. Every flop is a scan flop
without reset (SDFHx1), so every reset is synchronous.

Full scan: the flow swaps every flop to SDFHx1 and stitches eight chains by
location, balanced within 10%, none ending on the synchronizer's first stage.
``scan_en`` selects shift and ``test_mode`` holds test-only behaviour. In the
``func`` timing mode both are 0; in ``shift`` only ``test_mode`` is held at 1
and ``scan_en`` stays free, so its paths to every scan flop and clock gate are
timed at 5 ns.

Floorplan
---------

The die is a rectangle 1.25:1, width to height, with standard-cell area
(taps included) at 46% of the core less the macros and the parts of their
2 um halos inside the core. The outline is fixed at RTL freeze from the
measured placed area.

- West: force pins on the upper part of the west edge, the step sequencer
  behind them. The atom RAM is flush with the south-west corner, mirrored so
  that its pins face east, and the atom update unit fills the column east of
  it.
- Banks: two rows of four, flush with the north and south edges east of the
  atom column. Each row is two mirrored pairs whose pin edges face a shared
  channel. Each lane sits inboard of its bank, between the row and the centre.
- Centre: the crossbar, 512 bits in from the banks and 512 out to the lanes.
  Cells are kept sparse there and the crossbar routes on M4 to M7.
- East: position and status pins, with the position FIFO behind them. South:
  clock, reset and test pins.

Sizes and margins
-----------------

Port budgets. A port delay counts from the mean clock arrival at the
registers, so the inside of the unit has the period less the outside delay
and the uncertainty: 889 - 578 - 27 = 284 ps for the force port and
889 - 400 - 27 = 462 ps for the position port. ``force_valid`` and
``force_data`` go straight into the skid registers, and ``force_ready`` and
``pos_valid`` are flops whose outputs drive the pins through the port
buffers only, so each port path is one wire and one buffer.

RAM read stage. The bank macro's clock-to-output is about 220 ps, 240 ps with
the 10% derate of a typical-only view. The 8:1 select and the wire to the
crossbar register fit in the rest of the cycle; the review put the stage at
about 560 ps of 889.

Throughput. The atom RAM port sets the step: DIR, RHS and ROT read two words
per constraint (512 cycles each), KICK reads and writes each atom (512),
each SCATTER reads and writes both atoms of every constraint (1,024 accesses,
fewer where corrections to one atom merge in the merge buffer), OUT reads
each atom (256). The lane-bound passes are the eight expansion terms, P x 20
slots and a drain each (8 x 234 at six lanes), and ROT, which at six lanes
needs 11 positions of 18 ops for four threads. For the workload box, which
merges no correction, the model's schedule gives 7,023 cycles at six lanes
and the bench measures 7,022 (run ``step-1``), so the step misses the
restated limit of 6,608 by 414 cycles. Each SCATTER takes 1,067 cycles
there. A box whose corrections merge as those of eight ring molecules do
(702 accesses a SCATTER) measures 6,534 cycles. At seven and eight lanes the
workload box measures 6,643 and 6,183 cycles against 6,342 and 6,144.

Core area. The first placement of the six-lane RTL measured 16,462 um2 of
standard cells with taps (120,540 cells). The nine macros with the parts of
their 2 um halos inside the core take about 6,550 um2. At 46% of the free
area the core is then about 16,462 / 0.46 + 6,550 = 42,300 um2, a rectangle
of about 230 x 184 um at 1.25:1. The outline is fixed at RTL freeze from the
placed area of the frozen RTL.

Size. At six lanes synthesis gives 112,677 cells and about 16,500 flops,
more than twice the statement of work's estimate of 52,000 cells. Each lane
is about 12,300 cells (operand store for four threads, a four-entry
accumulator ring, the neighbor buffer that COUPLE's slot table needs, the
normaliser and seed table), and the atom update unit about 26,700 (merge
buffer of four atom words, position FIFO, three 32x19 multipliers).

Power grid
----------

VDD and VSS. M1 and M2 followpins, M5 and M6 straps, M7 straps, and M8 and M9
carry power only, with the block pins on M9. A macro grid joins each RAM's M4
rails to M5. Signal routing is M1 to M7. The static IR drop is at most 3% per
rail, with 3 mW for the atom RAM and 1.2 mW per bank at full activity. The
limit is the macro's own share; drop in the chip grid above the M9 pins adds
to it.

Measured results
----------------

The figures below are those of sign-off run ``signoff-17`` (RTL
``dfe3b26``) on the build of run ``layout-17``, with the project's own checks
run beside it, unless another run is named. Sign-off run ``signoff-17b`` on
the same build, with the same figures, ended ``SIGNOFF OPEN``, with every
check passed but ``goals``, which is open on the step cycles, so this layout
is not signed off.
Release 1.1's figures (run ``signoff-7``, RTL ``7dd54d8``) are given beside
them. Every timing and power figure rests in part on the typical-only SRAM
views, so each one is an estimate to that extent.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - measured
     - release 1.1
   * - step cycles, workload run
     - at most 6,608
     - 7,022, missed (as in run ``step-1``)
     - 6,534 on the ring-molecule box
   * - cells at synthesis
     - about 52,000
     - 113,371
     - 114,079
   * - die, core utilization
     - 44,163 um2, 46%
     - 44,162.7 um2, 45.7% (``make check_floorplan``)
     - 45.8%
   * - setup at SS, ``func``
     - 0 ps
     - +4.5 ps
     - +3.0 ps
   * - hold at SS, TT, FF
     - 0 ps
     - +15.0, +8.5, +3.5 ps
     - +13.7, +9.0, +6.0 ps
   * - clock skew, insertion at SS
     - 40 ps, 350 ps
     - 34.6 ps, 322.6 ps (``make clock_report``)
     - 35.9 ps, 322.0 ps
   * - clock pin slew at TT
     - 60 ps
     - 50.7 ps, no pin over
     - 57.6 ps
   * - mean clock arrival at the port registers, SS and FF
     - none
     - 281.3 ps, 188.9 ps (``make port_insertion``)
     - 273.1 ps, 184.8 ps
   * - SLVT share
     - at most 25%
     - 4.86% (``scripts/vt_share.py``)
     - 18.10%
   * - static IR drop, VDD and VSS
     - 3%
     - 1.62%, 1.50%
     - 1.61%, 1.50%
   * - power at TT, workload run
     - none
     - 112.2 mW on the workload box, leakage 1.284 mW
     - 112.7 mW on the ring-molecule box, leakage 1.450 mW

One target with a limit is missed. The step cycles of the workload box,
which merges no correction, are bound by the atom RAM (section Sizes and
margins). The cell count is an estimate: synthesis gives 113,371 cells at six
lanes, more than twice the estimate of about 52,000 (run record First
synthesis and the lane count).

Clock pin slew at TT is within its limit in both modes. The eco stage splits
every clock gate whose flops read over 64 ps of clock pin slew at SS on the
extraction of the routed database, and in layout-17 it split five ICGx5 gates
in lanes 0, 1, 2 and 5 (run record Layout with the clock leaves split on the
routed extraction). The eco stage's repair reads the nets it touches on
global-route estimates, and the vt_eco stage then gives the cells on the paths
below 5 ps their SLVT twins on the routed database, without moving a cell or
a wire (run record Threshold ECO on the routed database). Setup at SS is
+4.5 ps in sign-off and +5.0 ps in the flow's timer. Hold at FF is +3.5 ps in
both, on a scan input inside lane 4, which is below the 6 ps that the vt_eco
stage keeps at FF where it can.

Leakage recovery
----------------

The chip shares its leakage budget among the 32 units, and the budget is set
at SS and 100 C. The ``leakage`` stage, after the vt_eco stage, changes only
cell thresholds: every core cell off the clock tree that does not need its
speed takes the next slower threshold, SLVT to LVT and then LVT to RVT, as
long as setup at SS keeps 5 ps in the flow's timer and hold at either corner
keeps 6 ps, or its value before the stage where that is lower. The
registers, the clock gates and every cell on a clock net keep their cells,
so insertion, skew and the port registers' arrival stay those of the
vt_eco stage. Release 1.2 applied the same method to release 1.1 as an ECO
with its own sign-off configuration, which the build no longer needs.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
     - run
   * - Liberty leakage of the standard cells at SS
     - 2.589 mW
     - 1.282 mW
     - ``layout-17`` (the stage's own sum)
   * - leakage at TT, SRAM macros included, workload run
     - 1.43 mW (``signoff-14``, no leakage stage)
     - 1.284 mW
     - ``signoff-17``
   * - SLVT share
     - 16.23% (``signoff-14``)
     - 4.86%
     - ``layout-17``
   * - setup at SS, hold at FF, flow's timer
     - +5.0 ps, +3.5 ps
     - +5.0 ps, +3.5 ps
     - ``layout-17``

The stage moved 22,287 cells to a slower threshold, after taking 980 swaps
back, and moved no cell or wire (run record Layout with the clock leaves split
on the routed extraction). Release 1.2's ECO gave release 1.1 1.288 mW at TT
(run ``signoff-eco-1``). The SLVT cells that remain are mostly the clock tree,
the clock gates and cells on paths within the 5 ps margin.
