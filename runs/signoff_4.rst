Sign-off 4 (finish-5)
=====================

Sign-off run signoff-4 ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12`` on the GDS of finish-5 (RTL ``7dd54d8``, flow of commit
``4796490``) and recorded ``runs/signoff.csv``. The run took 43 minutes, the
routing check (2,598 s) being the last to end.

Verdict and misses
------------------

``SIGNOFF FAIL``, 24 checks passed; failed: ``rtl``, ``slack``,
``clocks``, ``electrical``. The only miss of the design itself is setup at
SS in ``func``:

::

    fail setup/func/SS: -0.04299 ns (at least 0), u_atom.u_select_copies.q[59]$_DFF_P_/QN
    to u_atom.g_entry[2].pos_q[86]$_DFF_P_/D; 132 of 36149 endpoints miss, by 1.376 ns in all

The other failed items were rows of signoff/pending whose misses are fixed,
which sign-off asks to remove:

::

    fail pending/registers: nothing fails under the pending row pilaster_icu:rtl:registers: remove the row
    fail pending/macros: nothing fails under the pending row pilaster_icu:rtl:macros: remove the row
    fail pending/slew/*: nothing fails under the pending row pilaster_icu:electrical:slew/*: remove the row
    fail pending/hold/func/FF: nothing fails under the pending row pilaster_icu:slack:hold/func/FF: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row pilaster_icu:slack:hold/shift/FF: remove the row
    fail pending/slew/*: nothing fails under the pending row pilaster_icu:clocks:slew/*: remove the row

Those six rows are removed, and signoff/pending holds the setup row alone.
``signoff run --only electrical,clocks,slack`` on the same GDS with that list
read ``PASS electrical 13 of 13``, ``PASS clocks 10 of 10`` and ``OPEN slack
35 of 36``; ``rtl`` was not rerun.

Figures against signoff-3
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - signoff-3
     - signoff-4
   * - setup ``func`` SS
     - -116.4 ps, 2,604 endpoints, TNS -68.6 ns
     - -43.0 ps, 132 endpoints, TNS -1.38 ns
   * - hold ``func`` and ``shift`` FF
     - -2.3 ps at 4 RAM inputs
     - +7.7 ps
   * - slew at SS
     - 166 pins over 0.32 ns
     - 0 pins over, worst 0.279 ns
   * - clock pin slew at TT
     - 65.9 ps, 9 pins over 60 ps
     - 57.6 ps, none over
   * - port skew at SS (sign-off's measure)
     - pass
     - 26.0 ps (at most 44.5 ps)
   * - ``rtl``
     - 3,570 registers unequal, 431 unpaired, 562 RAM inputs
     - every item passes; 17 of 53,905 points on random cycles
   * - cell area (sign-off)
     - 17,053 um2
     - 17,046 um2
   * - cells at synthesis
     - 111,227
     - 114,079
   * - step cycles
     - 6,534
     - 6,534 (at most 6,608)

Misses by unit (``scripts/endpoint_table.py`` on the run's slack dump of
``func`` at SS): atom unit 89 endpoints (worst -43.0 ps, TNS -1.19 ns), step
sequencer 22 (-17.3 ps, from the ``force_data`` inputs), lanes 21
(-10.9 ps). The worst path spends 117 ps in the clock-to-output of the select
copy (3.6 fF) and 81 ps in an INVx1 that the repair cloned onto 8 loads
(124 ps of slew), before the merge-buffer sum.

Own checks of the same target: ``make clock_report`` failed at 46.7 ps of
skew (322.0 ps insertion), ``make check_floorplan`` passed (45.8%).
