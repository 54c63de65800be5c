Setup misses of sign-off 3
==========================

Sign-off 3 (signoff-3) timed the GDS of route-2 (finish-4), built with the
flow of commit ``9ae9278`` from RTL ``87274d4``. Its setup check in mode
``func`` at SS failed at 2,604 of 35,594 endpoints, worst -116.4 ps, TNS
-68.6 ns. The record of the run (Sign-off 3) gives only the worst path, so
this note reads the whole slack dump of the run (``sta.tsv`` of mode
``func`` at SS), which has one line per endpoint with the start point of
that endpoint's worst path.

We group every failing endpoint by the unit the endpoint sits in and by its
start point register, with bit and generate indices folded, so
``g_lane[3].u_lane.acc_q[17]`` and ``g_lane[0].u_lane.acc_q[2]`` are both
counted as ``g_lane.u_lane.acc_q``. The unit of a lane endpoint is ``lane``
for all six lanes, and ``other`` holds the reset synchronizer.

Units
-----

The worst slack of a unit without misses is its positive margin.

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - failing
     - worst slack (ps)
     - TNS (ns)
   * - u_atom
     - 8,578
     - 747
     - -116.4
     - -29.95
   * - lane
     - 23,752
     - 1,573
     - -76.2
     - -35.31
   * - u_xbar
     - 806
     - 0
     - +80.3
     - 0.00
   * - u_seq
     - 1,298
     - 284
     - -36.1
     - -3.37
   * - g_bank
     - 1,152
     - 0
     - +31.9
     - 0.00
   * - other
     - 8
     - 0
     - +303.5
     - 0.00
   * - total
     - 35,594
     - 2,604
     - -116.4
     - -68.63
   * - output ports
     - 117
     - 0
     - +32.6
     - 0.00

The failing counts add up to 2,604, the worst slack is -116.4 ps and the sum
of the negative slacks is -68.63 ns, the same as the line of sign-off's slack
check (``2604 of 35594 endpoints miss, by 68.63 ns in all``). The 35,594
endpoints are the lines of check ``setup``. The 117 output ports are timed as
a separate check (``output setup``) that sign-off does not count among them,
and they are listed apart. None of them fails. The crossbar, the vector banks
and the reset synchronizer have no misses.

Start points
------------

The 15 worst groups by start point hold 1,838 failing endpoints and -58.6 ns
of the TNS. The other 19 groups hold 766 endpoints and -10.0 ns, and none is
worse than -46.7 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - start point
     - count
     - worst (ps)
     - total (ns)
   * - u_atom
     - ``u_atom.mul_kick``
     - 89
     - -116.4
     - -4.524
   * - u_atom
     - ``u_atom.mul_select``
     - 187
     - -102.4
     - -7.328
   * - u_atom
     - ``u_atom.mul_in_kick``
     - 229
     - -98.9
     - -11.178
   * - u_atom
     - ``u_atom.rdata``
     - 59
     - -96.0
     - -3.461
   * - lane
     - ``g_lane.u_lane.acc_q``
     - 251
     - -76.2
     - -8.739
   * - lane
     - ``g_lane.u_lane.stage4_q``
     - 35
     - -71.4
     - -1.099
   * - lane
     - ``g_lane.u_lane.pass_q``
     - 175
     - -70.7
     - -3.605
   * - u_atom
     - ``u_atom.mul_neg``
     - 41
     - -69.9
     - -1.163
   * - lane
     - ``g_lane.u_lane.done``
     - 215
     - -67.7
     - -6.466
   * - lane
     - ``g_lane.u_lane.issue_thread``
     - 125
     - -65.9
     - -2.001
   * - u_atom
     - ``u_reset.stage3``
     - 45
     - -64.1
     - -1.178
   * - lane
     - ``g_lane.u_lane.bypass_b_q``
     - 184
     - -63.9
     - -4.154
   * - lane
     - ``g_lane.u_lane.compute_step_q``
     - 67
     - -60.0
     - -1.079
   * - lane
     - ``g_lane.u_lane.compute_state_q``
     - 130
     - -52.9
     - -2.451
   * - lane
     - ``g_lane.u_lane.u_mul.product``
     - 6
     - -48.5
     - -0.170

The four worst groups are the atom unit's control flops in front of the
merge-buffer sum. ``mul_kick`` and ``mul_select`` drive the base selection
into the entry registers (``g_entry.pos_q``, ``g_entry.vel_q``),
``mul_in_kick`` drives the product registers (``product_sum``,
``product_carry``) and the registered RAM read data ``rdata`` feeds the
pair differences (``dx_data``). ``mul_kick`` and ``mul_select`` are two of the
three fanout flops at which the per-module mapping stopped (Synthesis by
module, Decision), and the third, ``mul_neg``, comes eighth here at
-69.9 ps.

In the lanes the misses are spread over many start points. The largest are the write-back path from
``acc_q`` and ``done`` into ``wr_data`` and ``late_value_q``, the operand
bypass ``bypass_b_q`` into the multiplier's carry-save registers and the
pass and compute state into the operand and term registers. The
synchronized reset ``u_reset.stage3`` starts 85 failing paths, 45 in the
atom unit and 40 in the lanes, worst -64.1 ps.

Worst path
----------

The worst path runs from ``u_atom.mul_kick`` (QN) to
``u_atom.g_entry[2].pos_q[30]`` (D), taken from ``setup.rpt`` of the same
run. The split between the compressors and the final adder is read from the
cell types and instance numbers along the path, not from the netlist. The
adder is the chain of carry cells that ABC makes of the Kogge-Stone tree
(Synthesis by module, Cause).

.. list-table::
   :header-rows: 1

   * - part of the path
     - cells
     - delay (ps)
   * - launch clock to ``mul_kick``/CLK, ``clk_regs`` tree
     - entry buffer, 2 delay buffers, 6 tree buffers
     - 293.7
   * - clock to QN of ``mul_kick`` (SDFHx1)
     - 1
     - 98.2
   * - fanout buffers ``rebuffer40220``, ``place39103``, ``place39102``,
       ``place39097`` (fanout 2, 6, 6, 11)
     - 4
     - 138.2
   * - base selection (OA222x2, OA211x2)
     - 2
     - 102.6
   * - compressors (MAJx2, AO21x1, XOR2x2)
     - 3
     - 124.8
   * - carry chain of the final adder, AND2x2 to XNOR2x1 (seven MAJx2)
     - 15
     - 425.1
   * - entry load selection (AO21x1) and wire to D
     - 1
     - 21.0
   * - data arrival
     - 
     - 1,203.6

The capture clock reaches the entry register through the main tree and the
entry's clock gate clone (``u_atom.g_entry[2].u_gate.u_cell_clone_6``) at
250.7 ps after the edge, 43.0 ps earlier than the launch clock. With
27.0 ps of uncertainty, 4.5 ps of reconvergence credit and a 30.0 ps setup
time the data is required at 1,087.2 ps, so the path misses by 116.4 ps.
The data path alone takes 909.9 ps from the launch clock pin, more than the
889 ps period. The buffer tree behind ``mul_kick`` (138.2 ps) and the clock
skew against the path (43.0 ps) together exceed the miss.

Location
--------

.. image:: signoff_3_setup.png
   :width: 700

The picture is made from the routed database that signoff-3 timed, with
the failing endpoint registers and clock gates in black over the faded unit
colours (atom unit red, sequencer green, lanes 0 to 5 blue, orange, purple,
cyan, olive and pink, crossbar grey). The die is 235.0 x 187.9 um, with the
atom RAM at the lower left and the eight vector banks along the top and
bottom edges.

.. list-table::
   :header-rows: 1

   * - unit
     - failing
     - placed at (x, y in um, middle 80%)
   * - u_atom
     - 747
     - 40 to 97, 18 to 88, right of the atom RAM
   * - u_seq
     - 284
     - 5 to 28, 89 to 123, on the left edge
   * - lanes 0 to 5
     - 209, 259, 239, 281, 236, 349
     - each inside its own lane region

The atom misses lie between the atom RAM and the centre of the die. The worst
endpoints (``g_entry[0..3].pos_q[30]`` and ``pos_q[31]``) are at about
(45, 21) to (51, 29) um, while ``mul_kick`` is placed at (78.5, 67.2) um,
about 74 um of Manhattan distance away. The sequencer's misses
(``force_seen`` and ``head_data``) form the dense group on the left edge
just above the atom RAM. The lane misses are spread over each lane's own
region. Lane 5 has the most (349 endpoints, -9.44 ns), and the worst miss of
every lane lies between -66.7 and -76.2 ps.

The placement figures were read from the database with a short OpenROAD
Python query that is not kept in the repository.

Commands
--------

``BUILD`` below is the build folder of route-2, which holds the sign-off
reports of signoff-3. The tables were printed with::

    sta=$BUILD/signoff/pilaster_icu/timing/func/SS/sta.tsv
    python3 scripts/endpoint_table.py $sta --top 15 --rst

Without ``--top`` the tool lists all 34 groups, and without ``--rst`` it
prints plain text. The picture was drawn with::

    python3 scripts/endpoint_table.py $sta --instances /tmp/signoff_3_setup.txt
    LAYOUT_MARK=/tmp/signoff_3_setup.txt scripts/layout_picture.sh \
        $BUILD/pilaster_icu/final/final.odb runs/signoff_3_setup.png 700

``LAYOUT_MARK`` is optional, and without it the picture is the same as
before, byte for byte on this database. The picture step stops with an error
if a listed instance is not in the database.

The tool stops with an error and exit status 1 on a slack line it cannot
parse, on a repeated endpoint and on a file without slack lines. On a copy
of the dump with the last field of line 8,931 removed it printed
``endpoint_table: /tmp/damaged/sta.tsv:8931: 6 fields, expected 7``.

Not covered
-----------

- Only the setup check in mode ``func`` at SS is tabulated. Hold, the TT and
  FF corners and mode ``shift`` were not read for this note.
- Each endpoint is counted once, under the start point of its worst path.
  Other start points that also fail into the same endpoint are not seen in
  the dump.
- No fix was tried here. The options for the atom unit's fanout flops are in
  the open items of the README.
