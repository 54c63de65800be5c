Synthesis by module (place-6, place-7, cts-4, cts-5)
====================================================

Signoff-1 and signoff-2 failed setup at SS by 123 ps, worst from
``u_atom.mul_select`` through the merge-buffer sum. In the routed path the
32-bit sum runs through 14 carry cells in a row (``MAJx2``, ``AO21``),
although synthesis builds the adder as a Kogge-Stone tree
(``lcu_kogge_stone.v``). ABC rebuilt it.

Cause
-----

ABC maps the flat design as one network. Its delay target is the depth of
the deepest cone, and every other cone is mapped for area up to that depth.
A probe on two small designs, mapped with the platform's speed script and
timed with OpenSTA at SS (no wires), showed it:

.. list-table::
   :header-rows: 1

   * - design
     - arrival of the 52-bit sum a + b + c
   * - the adder alone
     - 903 ps
   * - the same adder beside an unrelated 32-bit triple product
     - 2,535 ps

A delay target does not help: ``&nf -D`` and ``map -D`` below the best
reachable depth left the result unchanged, and three full syntheses with the
target at 420, 680 and 550 ps gave the same 19,373.18 um2.

Per-module mapping
------------------

``flow/synth_modules.tcl`` keeps the hierarchy until after ``abc``, so that
each module is mapped on its own, and flattens after. Register and cell names
are those of the flat flow. Timing of the synthesized netlists (OpenSTA, SS,
ideal clock, no wires; ``runs/excerpts/synth_hier_sta.txt``):

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area (um2)
     - worst
     - merge buffer
     - atom product
     - lanes
   * - flat (platform script)
     - 111,227
     - 19,398
     - +33.1
     - +33.1
     - +34.2
     - +47.8
   * - per module
     - 126,359
     - 20,770
     - -28.0
     - +69.9
     - -28.0
     - above +100

The merge buffer and the lanes gained, and the atom product lost, because
its operand select sits in ``icu_atom`` and its tree in ``icu_atom_mul``, and
each side is relaxed on its own.

Placement and clock tree
------------------------

Both netlists were placed with the new ``flow/place.tcl`` (a tie cell for
each constant pin) and built with the new ``flow/cts.tcl`` (gate clones also
halved until their flops lie within 30 um, RAMs aimed at the common target,
net names apart from cell names). Timing by OpenSTA at SS with placement
parasitics (``runs/excerpts/place_6_7.txt``):

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - utilization
     - placed WNS / TNS
     - after the tree and repair
   * - place-6, cts-4
     - flat
     - 46.4%
     - -185.0 ps / -119.4 ns
     - -102.3 ps / -41.4 ns
   * - place-7, cts-5
     - per module
     - 48.8%
     - -195.8 ps / -79.1 ns
     - -119.9 ps / -15.8 ns

After the tree, the per-module netlist leaves only the atom unit's stage 2
below -40 ps: ``mul_neg`` (-119.9 ps, 49 endpoints), ``mul_select``
(-66.9 ps) and ``mul_kick`` (-55.8 ps), each one flop that fans out to every
bit of the merge-buffer sum. Its placed utilization misses the outline's 46%
(target within one point) by 2.8 points, since the outline was frozen on the
flat netlist's area.

Decision
--------

The flat netlist goes on to routing: it keeps the utilization target and has
the better worst slack. The per-module mapping cuts the total negative slack
by 60% and moves the limit to three fanout flops of the atom unit, which
would need duplicated registers in the RTL, and its area does not fit the
frozen outline at 46%. Both are left open and listed in the README.
