Release run of 1.2 (release-12)
===============================

Release 1.2 is the leakage ECO on release 1.1 (``leakage_eco_1.rst``). Its
release run is one ``make signoff`` from a clean checkout of the release
commit: the released stages, the released configuration's sign-off run and
own checks, then the ECO, its views, its own sign-off run and the same
checks on its database with the leakage report.

Result: both configurations ended ``SIGNOFF PASS`` (28 and 29 checks, the
ECO's ``frozen`` 25 of 25 and its four goals among them), every own check
passed on both databases, and the run's last line was ``SIGN-OFF TARGET:
both sign-off runs and own checks passed``. Release 1.2 is commit
``9ebe243`` with this run. The run took two invocations of the same command
in the same checkout, since a session's stop ended the first after both
sign-off runs had passed (see below).

Run
---

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` on eight flow
threads, from a clean checkout of ``9ebe243`` at the path of rebuild-13,
started 00:25:38 UTC. ``9ebe243`` differs from ``317c039``, the last commit
that changed the code, only in ``README.md`` and ``runs/``, which no stage
key reads, so its stage keys are those of rebuild-12 and rebuild-13.

On this machine (15 cores at 2.0 GHz) the stages from synthesis to finish
take about 6 h 40 min and the rest about 4 h, more than a session holds, so
the run reused stages built in the same checkout by the same make rules:

- Synthesis to detailed route came from rebuild-13, whose stamps equal the
  stage keys of this checkout (``rebuild_13.rst``). The session's stop had
  ended rebuild-13 in the eco stage, before that stage's stamp.
- The run built the eco stage, the threshold ECO stage, finish and the
  released views itself.
- The leakage ECO and its views were built by ``make leakage_eco`` and
  ``make -j2 eco_views`` in the same checkout, started when finish was
  stamped and run beside the run's released views and sign-off run. While
  they ran, the run's recipe was held after it had started its sign-off run
  (03:20:43 to 04:02:15 UTC), so that its own ``make -j2 eco_views`` found
  them stamped and built nothing; its sign-off run went on meanwhile and
  ended at 04:31:46, so the hold cost the run no time.

Stage times, from the stamps and the logs:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - rebuild-12
   * - eco stage, with one DRT-1231 retry
     - 129.3
     - 127.2
   * - threshold ECO stage
     - 15.1
     - 14.8
   * - finish, fill and GDS
     - 9.1
     - 11.3
   * - released views
     - 21.6
     - 23.8
   * - leakage ECO, beside the released views
     - 39.5
     -
   * - ECO views with ``-j2``, beside the sign-off run
     - 23.4
     -
   * - released configuration's sign-off run, 12 cores
     - 71.0
     -

The stages' summary lines that rebuild-12 recorded (the eco stage's slack
before and after, the threshold ECO's count and finish's four slacks) equal
its lines, and the eco stage's cell and net changes and its retry are those
of signoff-6 and rebuild-13::

    ECO before func slow setup worst_slack_ps -45.2 tns_ps -4983.1
    ECO new or resized cells 471
    ECO changed nets 1402, wires destroyed 9
    ECO DRT-1231 net scan_enable_0_235_net: wire to be destroyed, route again
    ECO drc_violations 0
    ECO after func slow setup worst_slack_ps -16.8 tns_ps -52.4
    VT_ECO swapped 198 taken_back 0 slowed 19 kept 0
    FINISH slow setup worst_slack_ps 5.0 tns_ps 0.0
    FINISH slow hold worst_slack_ps 13.7 tns_ps 0.0
    FINISH fast setup worst_slack_ps 129.5 tns_ps 0.0
    FINISH fast hold worst_slack_ps 6.0 tns_ps 0.0

and all 29 of the leakage ECO's summary lines equal those of leakage-eco-1
(``runs/excerpts/leakage_eco_1.txt``), among them::

    LEAKAGE_ECO before liberty_leakage_ss_nw RVT 192278.5 LVT 197630.5 SLVT 2373901.2 total 2763810.1
    LEAKAGE_ECO step L tried 27479 no_slack 11208 swapped 14907 taken_back 1364
    LEAKAGE_ECO after slow setup_ps 5.0 hold_ps 16.8 tns_ps 0.0
    LEAKAGE_ECO after fast setup_ps 128.4 hold_ps 6.0 tns_ps 0.0
    LEAKAGE_ECO after max_slew_violations 0 max_cap_violations 0
    LEAKAGE_ECO after liberty_leakage_ss_nw RVT 225772.1 LVT 199696.8 SLVT 902723.0 total 1328191.9
    LEAKAGE_ECO swapped 23522 taken_back 1736

leakage-eco-1 ran on four threads and this ECO on eight; the lines are the
same. The released databases equal those of rebuild-12 byte for byte
(SHA-256, first 16 digits); the ECO's had no earlier sums to compare with,
and are given for later builds:

.. list-table::
   :header-rows: 1

   * - file
     - release-12
     - rebuild-12
   * - ``eco.odb``
     - ``59a76a48bf92d35b``
     - ``59a76a48bf92d35b``
   * - ``vt_eco.odb``
     - ``c3e18eb368003b50``
     - ``c3e18eb368003b50``
   * - ``final/final.odb``
     - ``0c5f4d903b9d8ea1``
     - ``0c5f4d903b9d8ea1``
   * - ``final/final.def``
     - ``db237bdfd6d4df28``
     - ``db237bdfd6d4df28``
   * - ECO ``final/final.odb``
     - ``967c0ed06b16c458``
     -
   * - ECO ``final/final.def``
     - ``e822d1bbc39376e6``
     -
   * - ECO ``views/pilaster_icu.v``
     - ``5ba595a584d20669``
     -

Released configuration
----------------------

Its sign-off run ended (``runs/excerpts/release_12_summary.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  routing      6 of 6 items passed, 4263 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pilaster_icu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of signoff-7: setup +2.957 ps at SS, hold +6.002 ps
at FF, power 112.703 mW, leakage 1.450 mW, die 44,162.7 um2, 114,079 cells
at synthesis, 6,534 step cycles. ``--record`` wrote ``runs/signoff.csv``
with the same rows, so the file did not change.

The own checks on the released database and views then passed in 21
minutes (``runs/excerpts/release_12_own_checks.txt``): clock skew 35.9 ps
and latest arrival 322.0 ps at SS, the floorplan checker 36 of 36, the
shift through all eight chains, the four-state reset check on the final
netlist (90 edges), SLVT share 18.10%, the read-back of the released views
with ``--modes func`` (171 checks), and the port registers' mean arrival
273.1 ps at SS and 184.8 ps at FF. These are the figures of signoff-7 and
rebuild-11q.

ECO configuration
-----------------

Its sign-off run started at 04:53:46 UTC and ended at about 06:01 in 4,030 s
of its ``routing`` check (``runs/excerpts/release_12_eco_summary.txt``)::

    PASS  frozen       25 of 25 items passed, 799 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pilaster_icu-leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are those of signoff-eco-1: leakage 1.288 mW and power
111.899 mW (goals at most 1.30 and 112.71 mW), setup +3.019 ps at SS,
+86.0 ps at TT and +128.2 ps at FF, hold +16.8, +11.3 and +6.0 ps, shift
setup +523.2 ps at SS, clock pin slew 57.6 ps. ``--record`` wrote
``runs/signoff.csv`` with the same rows, so the file did not change.

The first invocation ended here
-------------------------------

The session's stop ended the first invocation at 06:01:28 UTC, as the ECO's
clock report started, after both sign-off runs had passed: the ECO's own
checks, the leakage report and the run's last line had not run.

Second invocation
-----------------

The same command, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``,
ran again in the same checkout of ``9ebe243`` at the start of the next
session, from 07:10:54 to 10:32:14 UTC (3 h 21 min), with the machine
otherwise quiet. ``make -q views`` and ``make -q leakage_eco`` had reported
every stage and the ECO up to date, and the run built nothing: it ran both
sign-off runs and every own check again, to the end of its recipe
(``runs/excerpts/release_12_second_summary.txt``)::

    SIGNOFF PASS pilaster_icu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pilaster_icu-leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGN-OFF TARGET: both sign-off runs and own checks passed

Both sign-off runs printed the same ``figures`` lines as in the first
invocation, and ``--record`` again left ``runs/signoff.csv`` unchanged. The
released configuration's own checks printed the lines of the first
invocation (skew 35.9 ps, latest arrival 322.0 ps, floorplan 36 of 36,
shift, 90 reset edges, SLVT 18.10%, 171 view checks, port registers 273.1
and 184.8 ps). The final databases' sums were read again after the run and
are those given above.

.. list-table::
   :header-rows: 1

   * - part of the second invocation
     - minutes
   * - released configuration's sign-off run, 12 cores (``routing`` 4,026 s)
     - 67.3
   * - own checks on the released database and views
     - 19
   * - ECO configuration's sign-off run, 12 cores (``routing`` 4,461 s)
     - 74
   * - own checks on the ECO's database and views, and the leakage report
     - 41

ECO's own checks and leakage report
-----------------------------------

They passed in the second invocation
(``runs/excerpts/release_12_eco_own_checks.txt``):

- ``make eco_clock_report``: skew 35.9 ps and latest arrival 322.0 ps at SS
  on the routed tree with extracted parasitics, the release's figures, since
  the tree's cells kept their thresholds.
- ``scripts/scan_shift.sh``: 17,012 flops on eight chains of 2,126 and 2,127
  flops, and the shift through every chain of the ECO's final netlist.
- ``scripts/reset_xcheck.sh --netlist``: no X on the control outputs after
  reset, 90 edges, on the ECO's final netlist.
- ``scripts/vt_share.py``: SLVT 6,142 of 122,093 cells, 5.03% (limit 25%);
  LVT 12,722, RVT 103,229.
- ``scripts/check_views.sh --modes func,shift --rst-bound``: 372 checks
  passed on the ECO's views, with both modes and the ``rst_n`` bound; no
  check failed.
- ``make eco_port_insertion``: the port registers' mean clock arrival
  273.1 ps at SS and 184.8 ps at FF, the release's figures.
- ``make leakage_report`` (the slow corner's Liberty at 100 C and the
  workload activity of the ECO's sign-off run): standard-cell leakage from
  1.9141 to 0.9321 mW at SS (-51.3%) and from 0.2895 to 0.1279 mW at TT
  (-55.8%); SLVT cells from 1.6163 to 0.6195 mW at SS. The SRAM macros'
  1.1601 mW comes from their typical views at both corners. Every line of
  the report but the file paths equals that of leakage-eco-1
  (``runs/excerpts/leakage_report_eco_1.txt``).

What was not checked
--------------------

- The run is one command in two invocations: the session's stop ended the
  first, and the second took every stage from it. Neither built synthesis
  to detailed route, which came from rebuild-13 (a run into an empty folder
  at the same stage keys), as the Run section says.
- The released views still carry mode ``func`` only and no ``rst_n`` bound;
  the ``shift`` mode and the bound are in the ECO's views only.
- Flat timing of a chip with 32 copies of the block was not run.
