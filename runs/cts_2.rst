Clock tree 2
============

Cts-2 ran ``flow/cts.tcl`` on place-5 (frozen outline): the RAM clock pins
taken off, the stock tree builder on ``clk`` with SLVT BUFx12 leaves and M5
wire RC, a BUFx24 at the clock pin, one driver per RAM, and the leaf trim.
It was stopped in setup repair. Arrivals are late rising edges at SS with
derates, read from the database before repair (placement parasitics).

What the tree gave, per clock gate (``scripts/clock_report.tcl`` groups)::

    g_lane[1] gate    50 leaves  1939 sinks  293.2 .. 346.3 ps
    g_lane[5] gate    49 leaves  1947 sinks  335.4 .. 357.0 ps
    free              29 leaves   968 sinks  346.4 .. 361.0 ps
    CTS trim round 0 target_ps 349.8 pads 388
    CTS ram target_ps 339.8 worst_error_ps 14.7

The builder balances the free flops against the deep gated branches with
delay buffers (five BUFx24 in a row ahead of the free tree), so every clock
gate receives its clock 100 to 190 ps before its flops do. Each gate's enable
path loses that time, and the ICGx1 has a 65 ps setup at SS. Before repair,
25 of the 33 gate enables failed, the worst by 256.7 ps::

    Startpoint: u_atom.corr_atom[5]$_DFFE_PP_   clock at 356.7 ps
    Endpoint: u_atom.u_scat_gate.u_cell          clock at 166 ps (next edge)
     -64.6  968.5   library setup time
           -256.7   slack (VIOLATED)

Setup repair started from 3,086 failing endpoints and had reached -129 ps
(TNS -41.7 ns) after 2,190 moves in about 45 minutes, mostly on the gate
enables and the merge-buffer add, when it was stopped.

Note on cts-1. Its 234 ps skew came from ``report_clock_latency`` with both
corners loaded, whose minimum is the fast corner's arrival. It is not a
slow-corner skew; the groups above are the slow-corner figures.

Fix. Each clock gate is cloned next to its flops (``CLOCK GATE CLONES`` in
``flow/cts.tcl``): the flops of a gate are halved along the longer side of
their box until at most 32 remain, and each group gets an ICGx4 (SLVT) at its
centroid with the gate's enable and test enable. The tree is built on ``clk``
alone, so the clones drive their flops with no buffer between, and the trim
sizes clones as it sizes buffer leaves. A trial on the same database, without
repair:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-2
     - clone trial
   * - clock gates
     - 33
     - 567 (534 clones)
   * - flop arrival, SS
     - 293.2 to 361.0 ps
     - 281.0 to 329.5 ps
   * - trim target
     - 349.8 ps
     - 286.9 ps
   * - gate clock ahead of its flops
     - 100 to 190 ps
     - about 66 ps

The clones' enable nets were not yet buffered in the trial (its worst enable
read -765 ps behind an unbuffered OR3x1), so the flow now runs
``repair_design`` ahead of setup repair. Setup repair is capped at 1,500
moves after the tree and 800 after global routing.
