Setup repair and clock trim on the routed database (eco-6, finish-6)
====================================================================

Route-3 (RTL ``7dd54d8``) missed setup at SS by 45.2 ps at 469 endpoints
once extracted, and its routed clock skew was 46.7 ps against the 40 ps
target. The eco stage of run eco-5 repaired setup on that database and read
+0.03 ps at the end of its repair, but -43.0 ps once the touched nets were
routed and extracted (``hold_repair.rst``, sign-off run signoff-4).

Cause
-----

- The repair read the extracted SPEF and had no parasitic estimate of its
  own. Every net that it changed therefore lost its wire in the timer
  (``EST-0027 no estimated parasitics``), and a cloned ``INVx1`` on 8 loads
  counted as fast. On the routed result that inverter took 81 ps.
- The scan flops were on the don't-use list (``SDF*``) at every stage, so the
  repair could not size them. The worst start point of eco-5 was an
  ``SDFHx1`` with 109 ps of clock-to-output at SS.
- The clock-tree stage balances on placement estimates. Once routed, the
  free flops behind the force port at the west edge arrived at 275 ps, and
  the heaviest lane clones at 322 ps.

Fix
---

``flow/eco.tcl`` (commits ``ae03374``, ``77ab2b5``, ``8d770e2``):

- The repair session routes globally in incremental mode and estimates every
  net from its global route (``estimate_parasitics -global_routing``). It then
  reads the extracted SPEF over that estimate. A net that the repair touches
  is routed again in the incremental global route and estimated from that
  route. On route-3 the repair then read -16.8 ps with the scan flops still
  fixed, against eco-5's +0.03 ps.
- The repair may size the scan flops (``unset_dont_use`` on ``SDFH*``) and
  repairs setup to a 5 ps margin.
- ``flow/clock_trim.tcl`` walks the tree from the root on the extracted
  parasitics. A node whose subtree reaches more than 34 ps below the latest
  sink is given a smaller size of its own kind if the whole shift fits
  below the latest sink, and otherwise its children are tried. A buffer
  inserted in front of a node was tried first and dropped: a net cut through
  the database loses its extracted parasitics, so its siblings read early.
- The trim runs before the estimate, since the estimator does not track size
  changes made through the database (``EST-0104`` in the first try).
- The incremental global route ended in congestion with 1,402 nets to route
  again (``GRT-0116``), which the global route of groute-4 did not show. It
  now runs with ``-allow_congestion``, and the detailed router left no
  violation.

The trim made nine changes, all size reductions (``delaybuf``, leaf and pad
buffers of the free flops' subtree and the bank-0 RAM's clock feed), and took
the skew read on the extracted parasitics of route-3 from 46.7 to 35.1 ps::

    TRIM roots 1 sinks 17029 earliest_ps 275.0 latest_ps 321.8 skew_ps 46.7
    TRIM clkbuf_2_1_0_clk_regs BUFx12_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL span_ps 274.5 303.9 to 285.3 314.7 slew_ps 52.7
    TRIM changed 9 earliest_ps 286.7 latest_ps 321.8 skew_ps 35.1

The repair found 765 endpoints below the 5 ps margin. It removed 3 buffers,
inserted 25, upsized 21 cells and swapped the threshold of 404, and the hold
repair added 9 buffers. Detailed placement moved 471 new or changed cells,
and 1,402 nets were routed again. The route session stopped once with
``DRT-1231`` on ``g_lane[4].u_lane.class_tag_q[20]/SE``, the same pin as in
eco-5's first stop. The stage destroyed that net's wire and the second
session routed in 46.5 minutes (4,826, 412, 267, 34 and 0 violations over
its iterations).

Results
-------

Eco stage reports (OpenSTA on the OpenRCX extraction of the database, both
corners loaded) and ``make clock_report`` (slow corner alone, the finish
stage's SPEF):

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - TNS (ns)
     - hold SS / FF (ps)
     - slew misses
     - clock skew / insertion (ps)
   * - route-3
     - -45.2
     - -4.98
     - +23.3 / +5.2
     - 108
     - 46.7 / 322.0 (finish-5 tree)
   * - eco-5, finish-5
     - -43.0
     - -1.31
     - +23.3 / +5.2
     - 0
     - 46.7 / 322.0
   * - eco-6, finish-6
     - -16.8
     - -0.05
     - +7.1 / +2.2
     - 0
     - 35.9 / 322.0

Eleven endpoints still miss. Seven are ``u_atom.scat_vectors`` bits from
``g_lane[5].u_lane.scat_req`` (worst -16.8 ps), one is
``u_seq.skid_data[37]`` from the force port (-6.5 ps), and three are clock
gate enables in lane 4 (-1.8 ps). On the worst path a ``BUFx10`` drives 96
loads and the next ``OA22x2`` takes 195 ps into a rerouted net of 10.6 fF.
The repair had read that path at +5.0 ps or better on its global-route
estimate, so the estimate is still optimistic for some rerouted nets.

Second round
------------

The stage as run (commit ``62723a6``) repeats the round when its report
still shows a miss. The second round on eco-6's database stopped in
``repair_design``::

    [WARNING EST-0026] Missing route to pin g_lane\[1\].u_lane.compute_step_q\[0\]$_SDFFE_PP0P_/SI in net _000426_.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_105593_/Y' and net '_048187_' at grid (97755, 96615): found route to 3 pins, expected 4

A copy of that session with a new global route of every net ahead of the
estimate stopped at the same net. Finish-6, its views and sign-off run
signoff-5 were therefore made from the first round's database, with the eco
stamp held by ``make -o``. The stage now has one round (commit ``79993c4``),
whose code for that round equals the one that ran. A second round would also
add more than an hour to a flow of about six and a half hours.

Not checked
-----------

- The single-round stage (commit ``79993c4``) ran again on a copy of the
  build with the stages before it reused, at eight threads. Its repair made
  the same 471 cell and 1,402 net changes, its route stopped on the same
  DRT-1231 pin, and its report read the same figures (-16.8 ps and
  -52.4 ps of setup at SS, +7.1 and +2.2 ps of hold). That route session was
  killed by the kernel for memory, when a sign-off run was started beside it
  by mistake. The stage was resumed from its route phase
  (``ICU_ECO_FROM=route``) with the stopped net listed, as the stage lists
  it itself after a stop. A whole run from a clean checkout has not been
  made with this stage yet.
- Why the global router misses a pin of ``_048187_`` on the ECO database was
  not traced.
- No proactive check finds the pins without an access point before the
  route session. A scan with ``pin_access`` took 12 minutes on this design,
  about the cost of the stop that it would save.
