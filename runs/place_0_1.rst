Placements 0 and 1
==================

Place-0 was the first placement of the six-lane RTL at commit ``8270e10``,
place-1 the same flow on commit ``2d962c6``, which adds round-robin service
of the lanes' hand-offs in the atom update unit (295 cycles a step faster)
and drives ``force_ready`` and ``pos_valid`` from flops. Both ran
``make place``: synthesis, floorplan, scan swap, power grid, timing-driven
global placement, chain stitching, port buffers, ``repair_design`` and
detailed placement. Neither ran ``repair_timing``.

Timing was read with OpenSTA on the placed database, ``constraints/func.sdc``
and ``estimate_parasitics -placement``.

.. list-table::
   :header-rows: 1

   * - figure
     - place-0
     - place-1
   * - cells placed
     - 120,540
     - 120,579
   * - WNS
     - -29.0 ps
     - -74.5 ps
   * - TNS
     - -1.05 ns
     - -12.0 ns
   * - ``force_ready`` output slack
     - +7.5 ps (through a gate)
     - +56.6 ps (from its flop)
   * - worst hold, ideal clocks
     - -8.3 ps (atom RAM inputs)
     - -8.3 ps (atom RAM inputs)
   * - SLVT share
     - 7.2%
     - 6.76% (``scripts/vt_share.py``)
   * - utilization of the free area
     - 46.8%
     - 47.2% (``scripts/check_floorplan.py``)

Place-1's worst paths by group, from ``report_checks``::

    u_atom.scat_mask[2]  -> u_atom.out_index[8]             -74.5 ps
    u_atom.scat_mask[2]  -> u_atom.ram_addr[2]              -74.0 ps
    u_atom.scat_mask[2]  -> u_atom.u_fifo.used[0]           -67.9 ps
    u_atom.product_carry -> u_atom.g_entry[0].pos_q[60]     -44.9 ps
    g_lane[0].acc_q[43]  -> g_lane[0].t2_q[3][8]            -36.5 ps
    g_lane[3].acc_q[43]  -> g_lane[3].operand_a_q[9]        -25.5 ps

Diagnosis. The round-robin pick added a masked priority encoder in front of
the atom unit's decision of what the RAM port does next, and that decision
fans out to the RAM address, the output index and the FIFO count: 27 levels
from ``scat_mask``. The merge-buffer add takes the carry-save product, its
rounding, its negation and a three-input add into the 4:1 selected entry in
one cycle. The lane's writeback bypass (rounding or normalisation, seed,
operand select) has about 25 levels, as its author measured before placement.

Fix. These go back to the RTL (re-pipelining the port decision and the
merge-buffer add, and cutting the bypass), not to repair settings, because
the statement of work asks for RTL that is pipelined for its clock. Place-0's
global route showed no overflow (24.5% of capacity, M2 39%, M3 37%), so the
crossbar area keeps no placement blockage.

Not run: global route of place-1, clock tree, routing, hold repair.
