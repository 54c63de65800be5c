Placement 3
===========

Place-3 ran ``make place`` on commit ``b4cf038``, whose RTL carries the fixes
for the long paths of place-1 (see ``place_0_1.rst``): the next correction's
atom in a register of its own, the kick select from its own flop, norm2 on
bit pairs, the merge-buffer add as one carry-save sum with the rounding tie
precomputed, and the lane's operand bypass moved behind the operand register.
The step is unchanged at 6,534 cycles. Timing was read as for place-1.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-3
   * - cells synthesized
     - 112,677
     - 113,389
   * - cells placed
     - 120,579
     - 120,202
   * - WNS
     - -74.5 ps
     - -37.9 ps
   * - TNS
     - -12.0 ns
     - -0.72 ns
   * - ``force_ready`` output slack
     - +56.6 ps
     - +59.9 ps
   * - worst hold, ideal clocks, FF
     - -8.3 ps
     - -8.3 ps (atom RAM inputs, repaired after the tree)
   * - SLVT share
     - 6.76%
     - 7.50%
   * - utilization of the free area
     - 47.2%
     - 46.0%
   * - core, die
     - 229.4 x 183.6 um, 233.7 x 187.9 um
     - 230.3 x 183.6 um, 236.7 x 190.1 um

Worst paths by group::

    u_atom.mul_neg -> u_atom.g_entry[0..3]   -37.9 ps, 64 endpoints
    g_lane[3] writeback -> late_value_q       -6.0 ps, 2 endpoints
    u_atom.mul_in_kick -> u_atom.product_sum   about -1 ps

The remaining miss starts at ``mul_neg``, the sign of a scatter correction,
which drives about 312 XOR gates in front of the merge-buffer sum. Applying
the negation in multiplier stage 1, before the product register, is the next
RTL fix; it was not tried in this run. Every floorplan and scan target of
``scripts/check_floorplan.py`` passed (eight chains of 2,090 and 2,091 flops)
and the early sign-off passed on this database (lock, placement taps, sdc,
constrained, exceptions).

Not run: global route of this database, clock tree, routing.
