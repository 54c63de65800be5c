Route 2 (groute-3, route-2, eco-2, finish-4)
============================================

The clock tree of cts-4 (flat netlist, tie cells per pin, clones within
30 um) was routed with the same scripts as route-1, with detailed routing on
12 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1 (finish-2)
     - route-2 (finish-4)
   * - global route overflow, capacity used
     - 0, 25%
     - 0, 25.1%
   * - setup at global route, SS
     - -139.4 ps
     - -139.1 ps
   * - hold after repair at global route, SS / FF
     - +12.7 / +9.6 ps
     - +30.9 / +10.0 ps
   * - router violations by pass
     - 42,360, 6,122, 4,550, 208, 2, 0
     - 42,876, 5,924, 4,517, then 0 after the fifth pass
   * - detailed route time, peak memory
     - 58 min on 14 threads, 43.6 GB
     - 61 min on 12 threads, 42.6 GB
   * - setup, flow's extraction, SS
     - -123.2 ps, TNS -63.2 ns
     - -116.4 ps, TNS -68.6 ns
   * - hold, flow's extraction, SS / FF
     - +1.0 / +0.6 ps
     - -2.6 / -2.3 ps

Hold moved by 12 to 33 ps from the global routes to the extracted detailed
routes in both runs, so the 10 ps margin of the repair at global route is too
small. The worst hold paths at finish-4 are ``scan_in[4]`` into the scan input
of ``g_lane[5].u_lane.late_value_q[4]`` (SS) and ``g_lane[3].u_lane.wr_mask``
into the RAM of bank 7 (FF).

The eco stage as first changed for this run called ``repair_tie_fanout``
although every tie net already had one load. It replaced all 75 tie cells
without routing their nets again, and the finish stage then spent over 20
minutes in filler placement on that database before it was stopped. The
stage now repairs only tie nets with more than one load (eco-2 found none),
so the finish stage reads the routed database as it is.

Log lines are in ``runs/excerpts/groute_3_log.txt``,
``runs/excerpts/route_2_log.txt`` and ``runs/excerpts/finish_4_log.txt``.
