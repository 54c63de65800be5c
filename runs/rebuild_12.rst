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
from the stamps, at the time of this record:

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
   * - eco stage
     - running at 15:30 (extraction 1.4, repair 20.4, route session 18.2
       with its DRT-1231 retry, then the final timing)
     - 51.9

The stages run two to two and a half times as long as those of rebuild-11,
whose machine was faster per core. Their summary lines so far equal those of
place-9 to eco-7 line for line::

    PLACE setup worst_slack_ps -7.2 tns_ps -153.4
    CTS slow setup worst_slack_ps -12.2 tns_ps -59.7
    GROUTE routed slow setup worst_slack_ps -55.0 tns_ps -16939.6
    GROUTE repaired slow setup worst_slack_ps -55.0 tns_ps -16721.0
    GROUTE repaired fast hold worst_slack_ps 16.2 tns_ps 0.0
    ECO before func slow setup worst_slack_ps -45.2 tns_ps -4983.1

Not done
--------

- At the time of this record the eco stage was running; the threshold ECO
  stage, finish, the views, the sign-off runs and the own checks had not
  run. The session that started the run ends before its sign-off runs can
  finish, so its ``make signoff`` is not a release run; only its base
  stages are kept.
- Its databases were not yet compared with those of the release build.
