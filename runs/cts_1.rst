Clock tree 1
============

Cts-1 ran ``make cts`` (``flow/cts.tcl``) on the place-3 database. It was
stopped by hand in setup repair, which was not converging; no ``cts.odb`` was
written.

The tree was built with the RAM clock pins taken off, SLVT buffers on M5
wire RC, one driver per RAM and three rounds of leaf trimming. From the log,
with placement parasitics::

    CTS trim round 0 target_ps 400.3 pads 700 worst_ram_error_ps 34.6
    CTS trim round 2 target_ps 400.3 pads 0 worst_ram_error_ps 35.9
     184.84         network latency g_lane[2].u_lane.f1_q[2][7]$_DFF_P_/CLK
             418.45 network latency g_bank[7].u_bank.u_ram.u_macro/rclk
             233.62 skew
    [INFO RSZ-0094] Found 19837 endpoints with setup violations.
     80* | ... | -1346.188 | -65675.2 | ... | g_lane\[0\].u_lane.acc_q\[40\]$_DFF_P_/SE

.. list-table::
   :header-rows: 1

   * - figure
     - plan target
     - cts-1
   * - insertion, latest sink
     - at most 350 ps
     - 418 ps (bank 7 read clock)
   * - skew
     - at most 40 ps
     - 234 ps
   * - trim target
     -
     - 400 ps, 700 pad buffers in the first round
   * - setup endpoints failing at repair start
     -
     - 19,837, worst about -1.35 ns

Diagnosis. Two causes, both in the flow and not in the RTL:

- The failing endpoints are the SE pins of the scan flops. The flow lifts the
  case analysis on ``scan_en`` and ``test_mode`` so that the shift paths get
  hold repair, and so times ``scan_en`` to about 16,700 SE pins at the
  functional 889 ps after its 445 ps input delay. Sign-off times ``scan_en``
  only in ``shift``, at 5 ns. The repair spends its effort on a requirement
  that no mode has.
- The leaf trim aims every leaf at the latest arrival the slowest leaf can
  reach (400 ps), and the gated lane branches (about 1,950 sinks each behind
  one clock gate) and the spare banks far from the entry set that arrival.

Fix for the next run: time ``scan_en`` in the flow as the ``shift`` SDC does
(a second SDC read for hold repair of the shift paths, or the functional
case analysis kept during setup repair), and split each lane's clock gate
into several gates by register group so that its branch is not one deep
cluster; then aim the trim at the register tree's own arrival, not the
latest RAM.
