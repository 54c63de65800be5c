Second base build of release 1.2 into an empty folder (rebuild-13)
=================================================================

The build of rebuild-12 was lost with its cache folder before the release
run could take its base stages, so rebuild-13 builds them again in the same
way (``rebuild_12.rst``). The release run of 1.2 then takes the stages from
synthesis to finish from this build, whose stamps equal the stage keys of a
checkout at the same path, and builds the released views, the ECO and its
views and runs both sign-off runs and the own checks itself.

Run
---

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` on eight flow
threads, from a clean checkout of ``1ba514e`` at the path of rebuild-12,
whose ``build`` is a link to an empty folder, started 18:02:49 UTC with
nothing else running on the machine. ``1ba514e`` differs from ``317c039``
only in ``README.md`` and ``runs/``, which no stage key reads, so its stage
keys are those of rebuild-12. Stage times, from the stamps:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - rebuild-12
   * - synthesis
     - 7.5
     - 6.8
   * - floorplan, scan swap, power grid
     - 1.5
     - 1.5
   * - placement
     - 18.6
     - 16.6
   * - clock tree
     - 28.5
     - 28.1
   * - global route with hold repair
     - 45.0
     - 48.0
   * - detailed route
     - 131.9
     - 144.5

Summary lines so far, equal to those of rebuild-12 (and so of the release)
line for line::

    PLACE setup worst_slack_ps -7.2 tns_ps -153.4
    GROUTE routed slow setup worst_slack_ps -55.0 tns_ps -16939.6
    GROUTE repaired slow setup worst_slack_ps -55.0 tns_ps -16721.0
    GROUTE repaired fast hold worst_slack_ps 16.2 tns_ps 0.0
    ROUTE drc_violations 0

The first files equal those of rebuild-12 byte for byte (SHA-256, first 16
digits):

.. list-table::
   :header-rows: 1

   * - file
     - rebuild-13
     - rebuild-12
   * - ``synth.v``
     - ``faaffdc24aea2e8d``
     - ``faaffdc24aea2e8d``
   * - ``placed.odb``
     - ``4eb5423b30b3bd45``
     - ``4eb5423b30b3bd45``
   * - ``route.odb``
     - ``0a47eb292ad2224e``
     - ``0a47eb292ad2224e``

Placement on six threads
------------------------

To time CI, the flow through placement ran once more in a second checkout
of ``1ba514e`` on six threads beside this run (1,643 s in all). Its global
placement took 15.0 minutes, as on eight threads, and its
``global_place.odb`` and ``placed.odb`` equal those of this run byte for
byte. Global placement runs 20 routability iterations, which do not speed
up with more threads.

Not done
--------

- The eco stage was in its second route session at the time of the record
  before this one (23:45 UTC), after the same DRT-1231 stop as in the
  release run and in rebuild-12. Its slack line equals rebuild-12's, and its
  cell and net changes and the net of the retry are those of signoff-6 (471
  cells, 1,402 nets)::

      ECO before func slow setup worst_slack_ps -45.2 tns_ps -4983.1
      ECO new or resized cells 471
      ECO changed nets 1402, wires destroyed 9
      ECO phase repair 20.9 min
      ECO DRT-1231 net scan_enable_0_235_net: wire to be destroyed, route again
      ECO phase route 17.6 min

  The session's stop ended the run in that route session's post-processing,
  before the eco stage wrote its database or stamp; the last line of its
  log is ``[INFO DRT-0180] Post processing.``. The threshold ECO stage,
  finish, the views and both sign-off runs did not run, so this ``make
  signoff`` is not a release run. Its stamped stages, synthesis to detailed
  route, are kept; the release run of 1.2 takes them and runs the eco stage
  again from ``route.odb`` (``release_12.rst``).
