Pilaster-ICU interface specification
====================================

Pilaster-ICU has one clock, one reset, a force input stream from the force
array, a position output stream to the halo-exchange block, two status
outputs and the scan pins. Both streams use valid/ready: a transfer happens
on a rising edge of ``clk`` where valid and ready are both 1. A source holds
valid and its data from the cycle it raises valid until the transfer.
Everything here is seen at the ports and is enough to predict every output
cycle-free, that is, the order and contents of every packet and flag, given
the inputs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - timing (both modes)
     - function
   * - ``clk``
     - in
     - 1
     - south
     - 889 ps in ``func``, 5 ns in ``shift``
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous, max-delay bound
     - reset, active low
   * - ``force_valid``, ``force_data``
     - in
     - 1, 106
     - west
     - 578 ps input delay
     - force stream
   * - ``force_ready``
     - out
     - 1
     - west
     - 578 ps output delay, driven by a flop
     - force stream
   * - ``pos_valid``, ``pos_data``
     - out
     - 1, 104
     - east
     - 400 ps output delay
     - position stream
   * - ``pos_ready``
     - in
     - 1
     - east
     - 400 ps input delay
     - position stream
   * - ``status_error``
     - out
     - 2
     - east
     - 400 ps
     - bit 0 bank collision, bit 1 packet error; sticky
   * - ``status_idle``
     - out
     - 1
     - east
     - 400 ps
     - 1 when no step is in progress
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - 445 ps
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - south
     - 445 ps
     - scan chains

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. Port
delays count from the mean clock arrival at the unit's registers. The chip
clock tree must therefore deliver ``clk`` at the unit's pin so that the
outside registers see the same edge as this mean arrival; the integration
notes give the measured latency for each corner.

In functional use ``scan_en`` and ``test_mode`` are 0. ``scan_out`` is only
meaningful with ``scan_en`` at 1.

Force packets
-------------

``force_data`` is ``{type[1:0], index[7:0], payload[95:0]}``. For a force
packet the payload is ``{fz, fy, fx}`` with 32-bit fields.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - index
     - payload
   * - 0
     - FORCE
     - atom
     - ``{fz, fy, fx}``
   * - 1
     - ATOM
     - atom
     - the field chosen by ATOM_FIELD: position ``{z, y, x}``, velocity
       ``{vz, vy, vx}`` or mass class (bits 3:0)
   * - 2
     - CONSTRAINT
     - constraint
     - bits 63:0 the word, bits 65:64 the word number (0 to 3)
   * - 3
     - CONTROL
     - opcode
     - operand

Control opcodes:

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - operand
     - effect
   * - 0x00
     - CFG_START
     - none
     - starts a configuration; the unit is not configured until CFG_DONE
   * - 0x01
     - CFG_DONE
     - none
     - completes the configuration while loading; otherwise it is dropped
       with ``status_error[1]``
   * - 0x02
     - ERR_CLEAR
     - none
     - clears both ``status_error`` bits
   * - 0x03
     - SIZES
     - bits 8:0 atom count N_A (1 to 256), bits 24:16 constraint count N_C
       (0 to 256)
     - sets the box size
   * - 0x04
     - ATOM_FIELD
     - bits 1:0: 0 position, 1 velocity, 2 mass class
     - selects the field that later ATOM packets write
   * - 0x10 + c
     - MASS
     - bits 17:0 kick factor, bits 51:32 inverse mass (Q2.18, bit 51 must
       be 0)
     - loads mass class c (0 to 15)

Payload bits that a packet does not use are ignored. The bank word layout,
the meaning of each field and the arithmetic are in the Pilaster-ICU
specification.

Configuration
-------------

After reset the unit is locked: it accepts every packet and drops each one,
other than CFG_START, with ``status_error[1]``. A configuration is:

1. CFG_START;
2. SIZES;
3. MASS for each class in use;
4. ATOM_FIELD and ATOM packets for every atom: position, velocity and class;
5. CONSTRAINT packets, four words for each of the N_C constraints;
6. CFG_DONE.

Steps 3 to 5 may come in any order after SIZES. Between CFG_START and
CFG_DONE the unit is loading: configuration packets are taken, force packets
are dropped with ``status_error[1]``. After CFG_DONE it is configured. A
CFG_START when configured and idle starts a new configuration and clears the
configured state. It keeps N_A, N_C, ATOM_FIELD, the mass classes, the
constraint words and the atom state. A CFG_DONE while not loading is dropped,
so a stale CFG_DONE cannot arm the unit after a reset. Mass classes,
constraint words and atom state keep their contents through a reset but are
not trusted until a new configuration completes. SIZES resets to N_A = 0 and
N_C = 0.

ATOM_FIELD resets to position. ATOM writes change only the chosen field of the
atom.

Steps
-----

When the unit is configured and idle and a force packet is at the head of the
force port, a step starts: ``status_idle`` falls and stays 0 until the last
position packet of the step has been transferred. The step takes exactly one
force packet for each atom 0 to N_A - 1, in any order, and then sends one
position packet for each atom in increasing atom order. ``pos_data`` is
``{index[7:0], z, y, x}`` with the corrected positions. The unit waits for
every missing force with no time-out; only a reset ends such a step.

Packets that meet
-----------------

The unit decides a packet in the cycle after its transfer, or later when the
packet before it is still held at the head. An ATOM packet holds the atom RAM
for a read-modify-write, so the next ATOM packet is decided five cycles after
it at the earliest, and the force packet that starts a step seven cycles after
it. A step runs from the decision on its first force packet to the edge that
transfers its last position packet. ``status_idle`` rises at the next edge. A
force packet held at the head then starts the next step, so ``status_idle`` is
1 for one cycle. A packet transferred in the same edge as the last position
packet is still decided inside the step, and a packet transferred at any later
edge is decided outside it, so the host need not wait for ``status_idle``
before it sends the next packet.

The table gives the outcome wherever packets meet a step, a reset or each
other at the force port. The last column names the testbench cases
(``tests/cases``) that compare the outcome with the model.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - case
     - outcome
     - testbench case
   * - force packet with index >= N_A, at any time
     - dropped at once, ``status_error[1]``. It starts no step and is not
       held, also during a step whose forces are complete.
     - badpkt, meet
   * - second force packet for one atom in a step
     - dropped, ``status_error[1]``
     - badpkt, meet
   * - force packet while locked or loading
     - dropped, ``status_error[1]``
     - badpkt, reset_kick
   * - force packet of the next step while a step runs
     - held at the port (``force_ready`` 0) until that step has ended. It
       then starts the next step.
     - workload, meet
   * - non-force packet behind a held force packet
     - waits behind it and is decided inside the step that the force packet
       starts, so it is dropped with ``status_error[1]``
     - meet
   * - any non-force packet while a step runs, up to and including the edge
       of its last position packet
     - dropped, ``status_error[1]``. The step works with the tables, sizes
       and atom state it started with.
     - badpkt, meet
   * - ATOM packet for an atom whose position packet the running step has
       not yet sent
     - dropped, ``status_error[1]``. The position packet carries the step's
       result.
     - meet
   * - ATOM, CONSTRAINT, MASS, SIZES, ATOM_FIELD or ERR_CLEAR while
       configured and idle, from the edge after the last position packet on
     - taken as during loading. The unit stays configured and the next step
       uses the new contents.
     - meet
   * - configuration packet followed at once by the force packet that starts
       a step
     - the write completes before DIR reads, so the step uses it
     - meet
   * - any packet other than CFG_START while locked
     - dropped, ``status_error[1]``
     - badpkt, reset_cfg
   * - ATOM with index >= N_A, CONSTRAINT with index >= N_C
     - dropped, ``status_error[1]``
     - badpkt
   * - unknown opcode, ATOM_FIELD 3, SIZES out of range, MASS with bit 51
       set, CFG_DONE while not loading
     - dropped, ``status_error[1]``
     - badpkt, reset_kick
   * - packet transferred after ``rst_n`` falls and before ``force_ready``
       falls (the first three edges that sample ``rst_n`` low)
     - accepted and then abandoned by the reset. A write it started may or
       may not land, and the state it touches is not trusted until a new
       configuration completes.
     - reset_pass

Inside the unit, requests meet on bank words, on bank write ports, on atoms
and on the status bits. The outcomes below hold in every step.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - case
     - outcome
     - testbench case
   * - two lanes read the same word of one bank in one cycle
     - each lane gets the word, with no flag
     - crossbank, meet
   * - two lanes read different words of one bank in one cycle
     - the lowest-numbered lane's address is read, every lane that asked gets
       that word, ``status_error[0]``
     - collision
   * - a bank word written while it is read
     - the read returns the old word. The word layout keeps every field a
       pass reads apart from the fields it writes, so no step reads bits in
       the cycle they are written.
     - none provokes it
   * - two lanes write one spare bank in one cycle
     - does not occur, because the lanes hold back their spare-bank writes
       by round in every pass, the last round included (Pilaster-ICU
       specification, section Lanes and constraint assignment). The partial
       case sets it up, with lanes 3 and 4 on bank 7 in the last two rounds,
       and the bank's simulation assertion checks it.
     - partial
   * - configuration write and lane write to one bank in one cycle
     - does not occur, because configuration packets are dropped during a
       step. The bank's simulation assertion checks it.
     - badpkt, meet
   * - several corrections to one atom, from both roles in one hand-off or
       from several lanes in one round
     - all are added in the merge buffer, in any order, with the same result
       (wrapping 32-bit sums). No atom has two read-modify-writes in flight.
     - workload, crossbank, meet
   * - position read and a write of the same atom
     - does not occur. OUT follows the last SCATTER, and ATOM packets and the
       next step's forces wait until the step has ended.
     - meet
   * - bank collision and ERR_CLEAR in one cycle
     - does not occur, because collisions arise only in COUPLE and EXPAND,
       when ERR_CLEAR is dropped
     - collision, badpkt
   * - reset with the position FIFO full and ``pos_ready`` low
     - the FIFO is emptied. No packet of the cut step appears after the
       reset, even with ``pos_ready`` at 1 in the first cycle.
     - reset_out, reset_pass

``status_error`` bits stay set until ERR_CLEAR (taken when configured and
idle or loading) or a reset.

A packet that is dropped is still transferred: ``force_ready`` is 1 for it.
``force_ready`` is 0 only while the unit holds the head packet (a force packet
during a step, before KICK takes it) or is busy writing the previous packet.

Position stream
---------------

The unit issues a position read only against a free entry of its eight-entry
output FIFO, counting reads in flight, so ``pos_ready`` may stay low for any
time without loss. ``pos_ready`` only moves the FIFO's read side.
``pos_valid`` never falls without a transfer, and ``pos_data`` is stable while
``pos_valid`` is 1 and ``pos_ready`` is 0.

Reset
-----

``rst_n`` low for at least four ``clk`` cycles resets the unit; the clock
must run. Reset abandons any step and any partly sent position stream, clears
both status bits, makes the unit locked and sets ``status_idle``. While the
logic is in reset and for one cycle either side, ``force_ready`` and
``pos_valid`` are 0, so no transfer completes.

The synchronizer has four stages. After ``rst_n`` rises, the logic leaves
reset after the third rising edge of ``clk`` that samples it high and the port
reset after the fourth, so ``force_ready`` rises within six edges. A packet
held valid across the end of reset is transferred at the first edge at which
``force_ready`` is 1; a stale force packet or a stale CFG_DONE presented then
is dropped with ``status_error[1]``. A position
stream cut by the reset is not resumed; the next step sends all N_A packets.

There is one clock domain, so a reset of one domain is the reset of the whole
unit.

Figures at hand-off
-------------------

The figures below are those of sign-off run ``signoff-7`` (``make
signoff`` from a clean checkout, RTL ``7dd54d8``), which ended ``SIGNOFF
PASS``. Every port meets the budgets of the SDC. The thinnest is the force
port's data, whose worst input (``force_data[5]``) has +3.0 ps of setup at
SS, so the force array has the full 578 ps after the reference edge. The
Pilaster-ICU integration notes give the port timing of every port group and
the clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - step of the workload run (256 atoms, 256 constraints, no correction
       merges)
     - 7,022 cycles, 6.24 us at 889 ps; the limit of 6,608 cycles is missed
     - ``step-1`` (bench)
   * - slack of the worst port endpoint, setup at SS
     - +3.0 ps (``force_data[5]``); every other port group +6.3 ps or more
     - ``signoff-7``
   * - slack of the worst port endpoint, hold at FF
     - +8.3 ps (``scan_in[1]``); every other port group +25.0 ps or more
     - ``signoff-7``

Every timing figure that passes through an SRAM macro is an estimate, since
its timing views are typical only; the port paths above do not pass through
one.
