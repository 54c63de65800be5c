Base build of release 1.2 into an empty folder (rebuild-12)
===========================================================

Release 1.2 is the leakage ECO on release 1.1. Its release run is one
``make signoff`` from a clean checkout of the release commit into an empty
build folder. On this machine (15 cores at 2.0 GHz) the base stages alone
take most of a session, so run rebuild-12 builds them first, and the release
run takes the stages from synthesis to finish from this build, whose stamps
equal the stage keys of a checkout at the same path (``rebuild_11.rst``,
Stage keys). The release run then builds the released views, the ECO and its
views itself and runs both sign-off runs and the own checks.

Run
---

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` on eight flow
threads, from a clean checkout of ``317c039`` whose ``build`` is a link to an
empty folder, started 09:43:41 UTC with nothing else running on the machine.
``317c039`` and every later commit up to the release commit differ from it
only in ``README.md`` and ``runs/``, which no stage key reads. Stage times,
from the stamps:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - rebuild-11, for comparison
   * - synthesis
     - 6.8
     - 3.6
   * - floorplan, scan swap, power grid
     - 1.5
     - 0.7
   * - placement
     - 16.6
     - 9.1
   * - clock tree
     - 28.1
     - 14.8
   * - global route with hold repair
     - 48.0
     - 19.0
   * - detailed route
     - 144.5
     - 59.2
   * - eco stage, with one DRT-1231 retry
     - 127.2
     - 51.9
   * - threshold ECO stage
     - 14.8
     - 7.2
   * - finish, fill and GDS
     - 11.3
     - 4.9

The stages from synthesis to finish took 6 hours 39 minutes (finish stamped
16:22:30 UTC).
The stages run two to two and a half times as long as those of rebuild-11,
whose machine was faster per core. Their summary lines equal those of
place-9 to finish-7 line for line::

    PLACE setup worst_slack_ps -7.2 tns_ps -153.4
    CTS slow setup worst_slack_ps -12.2 tns_ps -59.7
    GROUTE routed slow setup worst_slack_ps -55.0 tns_ps -16939.6
    GROUTE repaired slow setup worst_slack_ps -55.0 tns_ps -16721.0
    ECO before func slow setup worst_slack_ps -45.2 tns_ps -4983.1
    ECO after func slow setup worst_slack_ps -16.8 tns_ps -52.4
    VT_ECO swapped 198 taken_back 0 slowed 19 kept 0
    FINISH slow setup worst_slack_ps 5.0 tns_ps 0.0
    FINISH slow hold worst_slack_ps 13.7 tns_ps 0.0
    FINISH fast setup worst_slack_ps 129.5 tns_ps 0.0
    FINISH fast hold worst_slack_ps 6.0 tns_ps 0.0

The release build of signoff-7 and the build of rebuild-11 were lost with
their cache folder, so the files could not be compared with them byte for
byte. Their SHA-256 sums (first 16 digits), for later builds to compare
with:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``synth.v``
     - ``faaffdc24aea2e8d``
   * - ``placed.odb``
     - ``4eb5423b30b3bd45``
   * - ``route.odb``
     - ``0a47eb292ad2224e``
   * - ``eco.odb``
     - ``59a76a48bf92d35b``
   * - ``vt_eco.odb``
     - ``c3e18eb368003b50``
   * - ``final/final.odb``
     - ``0c5f4d903b9d8ea1``
   * - ``final/final.def``
     - ``db237bdfd6d4df28``

Not done
--------

- The released views were stamped at 16:46:16 UTC (23.8 minutes, against
  9.9 in rebuild-11), and the released configuration's sign-off run then
  started; the sign-off runs and the own checks had not ended at the time
  of this record. The session that started
  the run ends before its sign-off runs can finish, so its ``make signoff``
  is not a release run; only its stamped stages are kept.
- The files were not compared with those of the release build, which is
  gone; the equal summary lines and the sums above are what stands.
