Clock gate split at the leaf trim (cts-15)
==========================================

Sign-off run signoff-14 failed clock pin slew at TT (69.3 ps against 60) on
17 flops behind ``g_lane[2].u_lane.u_clock_gate.u_cell``, an ICGx4 with 30
flops in a 29 um box (``layout_14.rst``). The clone step had accepted the
group, since it limits groups to 32 flops and 30 um, and the leaf trim found
no size that keeps the sinks under 60 ps at SS and left the gate at the
builder's size::

    CTS untrimmed g_lane\[2\].u_lane.u_clock_gate.u_cell: sink slew above 60.0 ps at every size

Fix
---

``flow/cts.tcl`` splits such a gate at the trim: half of its flops, cut along
the longer side of their box, move to a second ICGx4 beside them on the same
clock, enable and test enable, and both gates are timed at every trim size
again. Only a gate that breaks the limit at every size is split, so the rest
of the tree is built as before.

Run
---

The clock tree stage alone, on the placed database of layout-14 in a scratch
build folder (same stage key as in the project's build)::

    CTS split g_lane\[2\].u_lane.u_clock_gate.u_cell: 15 and 15 flops
    CTS split gates 1
    CTS trim round 0 target_ps 312.4 pads 690
    CTS ram target_ps 312.4 worst_error_ps 16.1
    CTS slow setup worst_slack_ps -22.8 tns_ps -111.0
    CTS fast hold worst_slack_ps 9.8 tns_ps 0.0

No leaf is left untrimmed, and the stage's slack lines equal those of
layout-14. The script's four centroid placements then became one procedure,
and the stage run again in a second scratch folder wrote a ``cts.odb`` equal
to the first byte for byte (SHA-256 ``76430d596fc4a8ee``).

``make views`` from the global route stage on was started on this clock
tree. Its global route stage (27 minutes) printed layout-14's figures within
a few ps::

    GROUTE repaired slow setup worst_slack_ps -52.4 tns_ps -21553.6
    GROUTE repaired slow hold worst_slack_ps 36.8 tns_ps 0.0
    GROUTE repaired fast hold worst_slack_ps 17.4 tns_ps 0.0

Detailed routing followed and had not ended when this record was written.
The slew of the two gates after routing and the sign-off of a layout built
from this stage have not been run.
