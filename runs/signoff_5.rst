Sign-off 5 (finish-6)
=====================

Sign-off run signoff-5 ran on the GDS of finish-6 (RTL ``7dd54d8``, flow of
commit ``62723a6`` with the eco stage's first round, ``eco_6.rst``) and
recorded ``runs/signoff.csv``. The command was ``make -o <eco stamp> signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``: the eco stamp was held because
the stage's second round had stopped. The sign-off run took 39 minutes, the
routing check (2,354 s) being the last to end. The summary lines are in
``excerpts/signoff_5_summary.txt``.

Verdict
-------

``SIGNOFF OPEN``, 27 checks passed; open: ``slack``; not applicable:
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults``, ``record``. It
is the first whole run without a failed check. The open item is the pending
row of setup at SS in ``func``:

::

    setup/func/SS: -0.016843 ns (at least 0), g_lane[5].u_lane.scat_req$_SDFFE_PN0P_/QN
    to u_atom.scat_vectors[194]$_DFF_P_/D; 14 of 36149 endpoints miss, by 0.05872 ns in all

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - signoff-4 (finish-5)
     - signoff-5 (finish-6)
   * - setup ``func`` SS
     - -43.0 ps, 132 endpoints, TNS -1.38 ns
     - -16.8 ps, 14 endpoints, TNS -58.7 ps
   * - setup ``func`` TT, FF
     - +78.3, +127.1 ps
     - +80.8, +127.5 ps
   * - hold ``func`` and ``shift`` SS, TT, FF
     - +28.5, +16.3, +7.7 ps
     - +7.1, +5.9, +2.2 ps
   * - setup ``shift`` SS
     - +529.8 ps
     - +529.3 ps
   * - slew, worst at SS
     - 0.279 ns, none over
     - 0.280 ns, none over
   * - clock pin slew at TT
     - 57.6 ps, none over
     - 57.6 ps, none over
   * - port registers from the mean at SS (sign-off's measure)
     - pass
     - 16.4 ps (at most 44.5)
   * - IR drop VDD, VSS
     - 1.61%, 1.50%
     - 1.61%, 1.50% (estimates)
   * - power, workload run at TT
     - 112.7 mW
     - 112.7 mW (estimate)
   * - cell area
     - 17,045.7 um2
     - 17,047.5 um2

Hold is thinner than in signoff-4. The worst hold path at FF now runs from
``u_atom.g_entry[0].pos_q[70]`` into the atom RAM's ``wd_in[70]`` (+2.2 ps),
and at SS into a scan input (+7.1 ps). The eco stage's hold repair, with a
5 ps margin, read +5.2 ps at its end on its own estimates, and the routed and
extracted result read +2.2 ps.

Own checks
----------

The signoff target runs the project's own checks after the sign-off run. Its
first own check, ``make clock_report``, is a new make session, which keyed
the eco stage from the committed stage file and started the stage again,
since ``-o`` does not reach it. That session was stopped, and the own checks
were run by hand on the same database with the same commands
(``make -o finish clock_report``, ``make -o finish port_insertion`` and the
scripts).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion at SS, routed and extracted (``make clock_report``)
     - PASS, skew 35.9 ps (at most 40), insertion 322.0 ps (at most 350),
       earliest ``u_seq.head_data[54]`` at 286.2 ps, latest
       ``g_lane[4].u_lane.scat_u[156]`` at 322.0 ps
   * - floorplan and outline (``make check_floorplan``, placed database)
     - PASS, 1.251 to 1, 45.8% of the free area
   * - shift through the eight chains (``scripts/scan_shift.sh``)
     - PASS, 2,126 and 2,127 flops, every bit compared
   * - four-state reset on the final netlist (``scripts/reset_xcheck.sh --netlist``)
     - PASS, no X on a control output over 90 edges after reset
   * - SLVT share (``scripts/vt_share.py``)
     - PASS, 17.95% (at most 25%)
   * - read-back of the hand-off views (``scripts/check_views.sh``)
     - PASS, 158 checks, every timing arc within 5 ps
   * - clock arrival at the port registers (``make port_insertion``)
     - PASS, 348 registers, mean 273.1 ps at SS and 184.8 ps at FF

Not checked or open
-------------------

- Setup at SS stays open after three attempts (pending row, ``eco_6.rst``).
- The run is not from a clean checkout, and the flow file of its eco stage
  differs from the committed single-round one in the second round only.
- Power and IR drop rest on the typical-only SRAM views and are estimates.
- The report folder of signoff-5 was emptied afterwards by a sign-off run
  that was started by mistake and stopped. The figures above were read from
  its report and timing files before that, and ``excerpts`` keeps the
  summary lines.
