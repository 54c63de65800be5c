Hold after detailed routing (eco-3, eco-4, groute-4)
====================================================

Sign-off run signoff-3 missed hold at FF by 2.3 ps in ``func`` and ``shift``
at four inputs of the bank-7 RAM (``g_lane[3].u_lane.wr_mask`` into
``wmask_in``). Hold had been repaired at global route to a 10 ps margin, and
detailed routing took 12 ps of it on those paths.

Shift between global and detailed routing
-----------------------------------------

``scripts/hold_shift.tcl`` times every hold endpoint twice, on
``groute.odb`` with global-route estimates and on ``route.odb`` with the
OpenRCX parasitics of the finish stage (the SPEF read for each corner), and
pairs the two by endpoint. Loss is the slack at global route less the slack
after extraction. Run on route-2, figures in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - endpoints
     - mean
     - 99th percentile
     - 99.9th percentile
     - worst loss
   * - ``func``, FF, all
     - 35,710
     - 1.06
     - 9.49
     - 14.26
     - 33.75
   * - ``func``, FF, within 20 ps of the worst
     - 13,900
     - 0.99
     - 7.23
     - 13.67
     - 16.48
   * - ``func``, SS, all
     - 35,710
     - 2.55
     - 16.91
     - 24.48
     - 42.89
   * - test inputs free, FF, all
     - 53,229
     - 6.06
     - 47.20
     - 59.47
     - 72.97

Most of the loss is in the clock. Global routing overestimates the RC of the
clock wires, so launch clocks arrive 15 to 30 ps earlier once extracted (on
``wr_mask[11]`` into ``wmask_in[10]`` the launch clock came 16 ps earlier and
the data wire 3 ps faster, 11.9 to -2.3 ps at FF). The large losses with the
test inputs free are scan-enable paths with more than 900 ps of slack. One
port path lost 42.9 ps at SS (``scan_in[4]`` into
``g_lane[5].u_lane.late_value_q[4]/SI``, 21.3 fF estimated against 11.7 fF
extracted), more than any margin covers.

Margin at global route
----------------------

Had every endpoint been raised to a margin M at global route with its loss
unchanged, FF would have kept 4 misses at 10 ps and 12 ps, 1 at 14 ps and
none from 16 ps. ``flow/groute.tcl`` now repairs to 18 ps, the 99.9th
percentile of the near-critical loss at FF plus 4 ps, which is also above the
worst near-critical loss (16.5 ps). The rarer larger losses are left to the
eco stage.

Repair on the routed database
-----------------------------

``flow/eco.tcl`` now times ``route.odb`` on its own extraction, read for
each corner, repairs slew and capacitance with both test inputs free, setup
in the functional mode and hold with both test inputs free, legalizes only
new and resized cells around the locked routed cells, destroys the wires of
every net whose pins changed and routes again. Extraction, repair, routing
and the report run in separate sessions. Extraction drops the router's
patches from the wires in memory, and the router with the timer and both
corners' parasitics beside it passed 42 GB (run eco-3, stopped for memory).
A route session that stops with DRT-1231 on a net the ECO did not touch
writes the net's name, and the next session destroys its wire and routes
again, up to four times.

Run eco-4 tried the stage (before the setup repair was added) on route-2:

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - eco-4
   * - hold FF, ``func`` and with the test inputs free
     - -2.3 ps, TNS -8.5 ps
     - +5.2 ps, TNS 0
   * - hold SS
     - -2.6 ps
     - +12.0 ps
   * - setup SS
     - -116.4 ps
     - -115.5 ps
   * - pins over 320 ps of slew at SS
     - 166
     - 26
   * - router violations, antennas
     - 0, 0
     - 0, 0

It added 25 slew buffers on 16 nets and 9 hold buffers, and routed 59 nets
again. The route session took 59.5 minutes at 6 threads (39.6 GB), most of
it in the router's first passes over the whole die. DRT-1231 stopped it once
on an untouched scan-enable net, and the next session passed. The 26 slew
misses left were clock gate SE pins on the scan-enable tree of that
placement, which the repair sized without wire load (EST-0027). The regional
scan-enable tree of the clock-tree stage replaces that tree
(``scan_enable_clock.rst``).

Not checked in eco-4: the automatic retry after DRT-1231 end to end (the
resume was run by hand), the TT corner, and KLayout's DRC.

Full run (groute-4, route-3, eco-5)
-----------------------------------

The new RTL went through the stage with the 18 ps margin at global route and
the eco stage as above, with a setup repair added between the slew and hold
repairs. Figures at SS and FF, ``func`` and with the test inputs free, from
the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - run
     - hold SS
     - hold FF
     - setup SS
     - slew misses at SS
   * - groute-4, before its repair
     - +18.8 ps
     - -3.0 ps
     - -55.0 ps
     - not counted
   * - groute-4, after its repair (3,002 buffers)
     - +44.2 ps
     - +16.2 ps
     - -55.0 ps
     - not counted
   * - route-3, extracted
     - +23.3 ps
     - +5.2 ps
     - -45.2 ps
     - 108
   * - eco-5, extracted
     - +23.3 ps
     - +5.2 ps
     - -43.0 ps (TNS -1.31 ns)
     - 0

From global route to detailed routing the worst hold at FF fell by 11 ps
(16.2 to 5.2 ps), inside the 18 ps margin, so the eco stage found no hold
violation. Its slew repair mended 6 nets (7 buffers). Its setup repair read
+0.03 ps at the end on the resizer's own estimates for the 729 touched nets
(EST-0027), and the extraction after routing read -43.0 ps, so one round
with those estimates does not close setup.

The route session stopped twice with DRT-1231 on nets that the ECO had not
touched (``scan_enable_0_235_net`` and ``_078415_``, the D pin of
``g_lane[0].u_lane.wr_data[19]``), after 13.2 and 44.3 minutes, and the
third session routed clean in 44.5 minutes. Each stop costs a whole route
session, since the router's first passes cover the whole die.
