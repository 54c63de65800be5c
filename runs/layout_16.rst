Layout with the 55 ps leaf limit and the SDC read after the parasitics (layout-16)
==================================================================================

Sign-off run signoff-15 failed clock pin slew at TT on one ICGx5 of lane 4,
and read setup at SS 4.4 ps below the flow's timer on the force port
(``layout_15.rst``). Commit ``701d841`` changes the flow for both:

- The clock tree stage's trim takes no leaf size whose sink slew passes
  55 ps at SS on its estimates (60 ps before). Over the 813 leaves of
  layout-15 the routed sink slew at SS was a median 1.03 and at most 1.27
  times the estimate of ``cts.odb`` on clock gates (a probe that times both
  databases at SS with the slow corner alone), and 55 x 1.27 is about 70 ps
  at SS, 57 ps at TT. A gate that misses the limit at every size is split,
  as before.
- The global route, eco, vt_eco, leakage and finish stages read the SDC
  after the parasitics, so that the register from which the port budgets
  count is the one that sign-off picks.

Run
---

``make views`` in the project's build at ``701d841``, started at 06:35 UTC
with eight flow threads. Synthesis to placement are those of layout-14 (and
layout-15), kept by their keys. The clock tree stage took about 35 minutes,
twice cts-15's, because each split times both gates again at every size.
Its lines (``runs/excerpts/layout_16_cts.txt``)::

    CTS split gates 11
    CTS trim round 0 target_ps 312.4 pads 719
    CTS ram target_ps 312.4 worst_error_ps 16.8
    CTS slow setup worst_slack_ps -21.6 tns_ps -111.9
    CTS slow hold worst_slack_ps 26.1 tns_ps 0.0
    CTS fast hold worst_slack_ps 9.8 tns_ps 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - layout-16
     - cts-15 (layout-15)
   * - gates split at the trim
     - 11
     - 1
   * - leaves left untrimmed
     - 0
     - 0
   * - setup at SS, hold at FF after the tree
     - -21.6 ps, +9.8 ps
     - -22.8 ps, +9.8 ps

Global route with its hold repair then took about 37 minutes
(``runs/excerpts/layout_16_groute.txt``). With the SDC read after the
estimated parasitics, hold at FF reads -4.0 ps before the repair, where
layout-15's stage read +3.1 ps with the SDC read first, and the repair
brings it to +17.5 ps::

    GROUTE routed fast hold worst_slack_ps -4.0 tns_ps -7.3
    GROUTE repaired slow setup worst_slack_ps -52.2 tns_ps -22926.5
    GROUTE repaired slow hold worst_slack_ps 39.7 tns_ps 0.0
    GROUTE repaired fast hold worst_slack_ps 17.5 tns_ps 0.0

Among the split gates are the lane-4 gate that failed in signoff-15
(``u_cell_clone_56``) and the lane-3 gate that routed to 68.3 ps at SS in
layout-15.

Not done
--------

Detailed route and the later stages were running when this record was
written. The clock pin slew after routing, the setup and hold figures of the
new SDC order and sign-off of this layout are not known.
