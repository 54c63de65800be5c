Scan enable tree and clock pin slew (cts-6, cts-7)
==================================================

Sign-off run signoff-3 left two misses in the clock-tree stage's work:

- slew at SS on 166 pins over 0.32 ns, all on ``scan_en``. The clock gate
  clones hang on the SE nets of their gates, so the buffers that placement
  put on ``scan_en`` ended up driving clock gate pins all over the die, and
  one BUFx16f drove 118 of them at 0.458 ns.
- clock pin slew at TT over 60 ps on 9 of 16,732 pins, worst 65.9 ps at
  ``u_xbar.lane_rd_data[372]``. Its leaf (``clkbuf_leaf_15``) drove 40 sinks
  over 36.6 um and read 52.7 ps at SS with placement parasitics.

Fix
---

``flow/cts.tcl`` builds the scan-enable distribution by query after the
clock gates are cloned. It walks ``scan_en`` through placement's buffers to
the SE pins, removes those buffers, and groups the pins as the clock tree
groups its sinks: each clone with the flops it gates, and the free flops
halved by location to at most 32 pins within 30 um. Each group gets a
BUFx4f at its centroid, and trunk levels of up to 16 BUFx8 are halved the
same way. The nets stay plain signal nets, so repair can size them, and the
paths stay timed in ``shift`` (5 ns, ``scan_en`` arriving 0 to 445 ps after
the clock). The eco stage repairs what is left on extracted parasitics
(``hold_repair.rst``).

The free flops are now clustered by at most 30 within 30 um (40 within 40 um
before). In a trial tree the smaller clusters alone raised skew to 40.8 ps,
since clones of one or two flops stayed about 30 ps early behind a single
pad. The leaf trim now runs four rounds and pads a leaf again when it is
still more than 10 ps early.

Results
-------

Placement parasitics, clock wires with the RC of M5, SS unless stated:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-4 (signoff-3)
     - cts-6 (trial on place-6)
     - cts-7 (place-9)
   * - scan-enable loads, buffers, levels
     - 304 buffers from placement
     - 17,519 pins, 927 buffers, 4 levels
     - 17,794 pins, 947 buffers, 4 levels
   * - worst slew on ``scan_en`` loads
     - 298.5 ps (458.3 ps routed)
     - 169.6 ps
     - not measured
   * - worst clock pin slew at TT
     - 47.1 ps (65.9 ps routed)
     - 42.7 ps
     - 43.6 ps
   * - skew, insertion
     - 39.7 ps, 323.9 ps
     - 29.0 ps, 325.0 ps
     - 26.8 ps, 323.3 ps
   * - setup after the tree's repair
     - -102.3 ps
     - -122.8 ps
     - -12.2 ps (TNS -59.7 ps)
   * - hold after the tree's repair, SS and FF
     - +27.1 ps, +9.9 ps
     - +13.4 ps, +10.0 ps
     - +32.6 ps, +9.8 ps

In cts-6 the latest SE arrival in ``shift`` at SS fell from 2,658 ps to
1,325 ps (setup slack +3,849 ps, hold +317 ps). Routed TT slew came out up to
1.53 times the placed TT estimate on one clone and 1.70 times on the crossbar
leaf in route-2, so the placed 43.6 ps of cts-7 leaves little room.

Skew measured on the routed design
----------------------------------

``make clock_report`` now measures skew and insertion on the finished
database with the finish stage's extraction. On the routed tree of cts-4
(route-2 after the eco stage) it reads 52.7 ps of skew, against 39.7 ps
estimated at placement: earliest 273.2 ps at ``u_atom.g_entry[1].pos_q[71]``
in a clone group of two flops, latest 325.9 ps at
``g_lane[3].u_lane.v1_q[1][7]`` in a group of 31. On routed wires the small
groups come early and the heavy groups late, against the placement estimate
that the trim balances on.

The tree of cts-7, routed (route-3, eco-5, finish-5), reads 46.7 ps of skew
and 322.0 ps of insertion with ``make clock_report``, against 26.8 ps and
323.3 ps estimated at placement. The skew target (40 ps) is missed. The
earliest sinks are free flops on buffer leaves (275.3 ps at
``u_seq.skid_data[26]``); every gated group starts at 289 ps or later, and
the latest are heavy clone groups of 30 and 31 flops (322.0 ps at
``g_lane[4].u_lane.scat_u[156]``). The trim balances the leaves on
placement estimates with the RC of M5, which leaves the routed spread at
47 ps. A trim of the leaves on extracted parasitics in the eco stage is the
next step; it has not been written into the flow.
