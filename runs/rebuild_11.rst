Rebuild of release 1.1 into an empty folder (rebuild-11, signoff-11)
====================================================================

The stages of release 1.1 (tag ``v1.1``, commit ``dbc0976``) had been built
across two runs: signoff-6 built synthesis to the eco stage into an empty
folder at commit ``29d8a39``, and signoff-7 took them over by their content
keys and built the threshold ECO stage, finish and the views. Run rebuild-11
builds every stage of ``dbc0976`` into an empty folder in one run, so that
the released database is known to come from its commit alone, and so that
the leakage ECO's release run can take the base stages from a build made
that way.

Run
---

``make views`` on eight threads, from a clean checkout of ``dbc0976`` whose
``build`` is a link to an empty folder, started 02:57 and ended after 3
hours 0 minutes with exit 0 and 41.7 GB at most. The leakage ECO's trials ran
beside it, so the machine was not quiet. Stage times, from the stamps:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 3.6
   * - floorplan, scan swap, power grid
     - 0.7
   * - placement
     - 9.1
   * - clock tree
     - 14.8
   * - global route with hold repair
     - 19.0
   * - detailed route
     - 59.2
   * - eco stage, with one DRT-1231 retry
     - 51.9
   * - threshold ECO stage
     - 7.2
   * - finish, fill and GDS
     - 4.9
   * - views
     - 9.9

Every stage printed the figures of the release runs line for line: the
summary lines of placement to the eco stage equal those of signoff-6, and
those of the threshold ECO and finish stages those of signoff-7::

    PLACE setup worst_slack_ps -7.2 tns_ps -153.4
    CTS slow setup worst_slack_ps -12.2 tns_ps -59.7
    GROUTE routed slow setup worst_slack_ps -55.0 tns_ps -16939.6
    ECO before func slow setup worst_slack_ps -45.2 tns_ps -4983.1
    ECO after func slow setup worst_slack_ps -16.8 tns_ps -52.4
    VT_ECO swapped 198 taken_back 0 slowed 19 kept 0
    FINISH slow setup worst_slack_ps 5.0 tns_ps 0.0
    FINISH fast hold worst_slack_ps 6.0 tns_ps 0.0

The built files were compared with those of the release build (signoff-6
and signoff-7):

.. list-table::
   :header-rows: 1

   * - file
     - against the release build
   * - ``synth.v``, ``placed.odb``, ``route.odb``, ``eco.odb``, ``vt_eco.odb``,
       ``final/final.odb``, ``final/final.def``
     - equal, byte for byte
   * - ``views``: netlist, abstract, the four timing models, SDC of ``func``
     - equal
   * - ``final/final.spef``
     - equal but for its ``*DATE`` line
   * - ``final/final.gds``
     - equal once the dates of its 235 library and structure headers are
       masked

Sign-off run signoff-11 is ``signoff run signoff/pilaster_icu.toml -j 6``
in that checkout, on that build, without ``--record``, in 35 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pilaster_icu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compares the main figures with ``runs/signoff.csv``,
which holds those of signoff-7, and found all 16 within 2%
(``runs/excerpts/signoff_11_summary.txt``). The own checks of
``v1.1``'s ``make signoff`` then ran one by one on the same build, with that
checkout's scripts, and all passed: clock skew 35.9 ps and insertion
322.0 ps, the floorplan checker (36 checks), the shift through every chain,
the four-state reset check (90 edges), the SLVT share (18.10%), the
read-back of the views (158 checks) and the port registers' arrival (273.1
and 184.8 ps) (``runs/excerpts/signoff_11_own_checks.txt``). Build, sign-off
run and own checks together are what ``make signoff`` of ``v1.1`` runs, in
three commands instead of one.

Quiet-machine run (rebuild-11q)
-------------------------------

Run rebuild-11q is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``
of ``v1.1``, from a clean checkout of ``dbc0976`` into an empty build folder,
with the machine otherwise idle. It took 4 hours 28 minutes: synthesis to GDS
and the views 3 hours 50 minutes, the sign-off run and the own checks 37
minutes. Its log is not kept in the repository; the lines and figures here
are those it printed. It ended::

    SIGNOFF PASS pilaster_icu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGN-OFF TARGET: sign-off run and own checks passed

``lock`` was not applicable because no locked folder stood beside that
checkout, and ``record`` because ``--record`` writes the run's figures into
``runs/signoff.csv`` instead of comparing them, so neither was judged in
that run (signoff-11 judged ``record`` on the same build).
Every stage printed the figures of place-9 to finish-7 (placed -7.2 ps, after
the tree -12.2, global route -55.0, routed -45.2, eco stage -16.8, threshold
ECO +5.0 ps in the flow's timer), ``--record`` left ``runs/signoff.csv``
unchanged, and the own checks gave the figures of the release (skew 35.9 ps,
latest arrival 322.0 ps, SLVT 18.10%, port registers 273.1 and 184.8 ps).
With rebuild-11 it shows that one command builds and signs off the released
block from its commit alone, on a machine with nothing else running.

Stage keys
----------

The stamps of rebuild-11 equal the stage keys of its checkout. A key hashes
the content of the stage's files and the RTL file list, and that list holds
absolute paths, so the keys follow the checkout's path as well. A clone of
``dbc0976`` at another path gave other keys (synthesis ``d371789`` against
``6c63835``, finish ``223769e`` against ``4a0a5df``) and would rebuild every
stage, and the release build of signoff-7 has other stamps for the same
reason. Changing
the key to relative paths would change the released stages' keys, so it
waits for a job that rebuilds the base.

Not checked
-----------

- The run shared the machine with other work, so its stage times are not
  those of a quiet machine.
