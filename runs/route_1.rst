Routing 1
=========

Groute-2 and route-1 took cts-3's database through global routing, hold
repair on the global routes, detailed routing, fill and the GDS.

Global routing had no overflow and used 25% of the capacity (M2 39%, M3 37%,
M4 27%, M5 17%, M6 15%, M7 1%). An earlier global-route stage (groute-1) also
repaired setup there, from -139.4 to -114.0 ps in about 4,000 moves, but its
incremental reroute ended with congestion (GRT-0116) and wrote no database,
so the stage now repairs only hold (139 buffers) and leaves setup as the
tree's repair left it. The kit has no antenna diode cell and no antenna
rules, so the antenna passes found nothing to do.

Detailed routing on 14 threads took 58 minutes and 43.6 GB at its peak::

    [INFO DRT-0199]   Number of violations = 42360.
    [INFO DRT-0199]   Number of violations = 6122.
    [INFO DRT-0199]   Number of violations = 4550.
    [INFO DRT-0199]   Number of violations = 208.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    ROUTE drc_violations 0

.. list-table::
   :header-rows: 1

   * - figure, ``func``
     - after the tree
     - global routes
     - routed, extracted
   * - setup WNS, SS
     - -92.9 ps
     - -139.4 ps
     - -123.0 ps
   * - setup TNS, SS
     - -34.7 ns
     - -110.5 ns
     - -69.1 ns
   * - hold, SS
     - +13.5 ps
     - +12.7 ps
     - +1.5 ps
   * - hold, FF
     - +10.0 ps
     - +9.6 ps
     - +0.5 ps
   * - setup, FF
     - +120.5 ps
     - +140.6 ps
     - +141.3 ps

The routed figures come from the flow's own extraction in the finish stage
(one SPEF read at both corners), not from sign-off.

Finish. The first finish stage (finish-1) wrote a netlist that Yosys could
not read: the clock tree stage had named the nets below its pads, split
leaves and RAM feeds after the cells that drive them, and a Verilog module
cannot hold a net and a cell of one name (the first sign-off run stopped its
netlist checks on ``clkbuf_leaf_0_clk_regs_pad``, and the flow's own SPEF
reader dropped the parasitics of 1,000 or more such nets with STA-1652). The
finish stage now renames such nets with a ``_net`` suffix before it writes
the database, DEF and GDS, and the clock tree stage keeps its naming until
the tree is built again.
