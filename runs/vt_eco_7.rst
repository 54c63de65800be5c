Threshold ECO on the routed database (vt-eco-7, finish-7)
=========================================================

Setup at SS in ``func`` was the one open class after the release run
signoff-6: -16.8 ps at 14 of 36,149 endpoints (TNS -58.7 ps), after three
attempts (``setup_closure.rst``, ``hold_repair.rst``, ``eco_6.rst``). Hold at
FF passed by +2.2 ps.

Cause
-----

The eco stage repairs setup on global-route estimates for the nets that it
touches. On the worst path of eco-6 an ``OA22x2`` that drives a net the ECO
routed again took 195 ps at SS, where the repair had read the path at
+5.0 ps or better (``eco_6.rst``). A second repair round on the routed ECO
database stops in ``repair_design`` (RSZ-0074), and any repair that moves or
adds a cell needs another incremental route of more than an hour. The
failing paths themselves still ran through many RVT and LVT cells: the worst
one, from ``g_lane[5].u_lane.scat_req`` into ``u_atom.scat_vectors[194]``,
had eleven RVT or LVT cells of fourteen, among them its launching scan flop
(``SDFHx1`` RVT, 99 ps clock-to-output) and the ``BUFx10`` that drives 96
loads.

Fix
---

A stage of its own, ``vt_eco`` (``flow/vt_eco.tcl``, commits ``1829b86`` and
``1be553c``), between ``eco`` and ``finish``:

- It reads the eco stage's database and the parasitics that the eco stage
  extracted from it (its report session). The stage moves no cell and no
  wire: each change swaps a cell for the same cell at another threshold. In
  the kit's LEF the RVT, LVT and SLVT views of a cell differ only in the
  threshold implant layer (``RVTN``/``RVTP`` against ``SLVTN``/``SLVTP`` as
  obstructions; compared for ``OA22x2``), so the routing and the extracted
  parasitics stay valid and the GDS takes the new implant.
- Setup pass: every cell on the data part of a path below 5 ps at SS (from
  the launching register or input port to the endpoint, the capturing
  register and the clock gates left out) takes its SLVT twin. A swap that
  leaves the worst hold path through the cell below 2 ps at either corner is
  taken back. Rounds repeat until no path is below the margin.
- Hold pass: every cell on a hold path below 6 ps at either corner, other
  than those that the setup pass made faster, is slowed by one threshold
  step (SLVT to LVT, LVT to RVT), and taken back if the worst setup path
  through it falls below 5 ps. The 6 ps are left for chip-level timing: the
  sign-off tool's closing notes (ASAP7 at 20,000 cells and more) report hold
  inside a block 4 to 6 ps worse in flat timing of a top than in the block
  alone, and before this stage the block kept +2.2 ps at FF.
- The 5 ps setup margin covers the difference between the flow's timer and
  sign-off's: on the database of eco-6 both read the worst path at
  -16.8 ps, while the paths from ``force_data`` read up to 2.1 ps worse at
  sign-off (``u_seq.skid_data[37]``: -6.5 ps in the flow, -8.6 ps at
  sign-off).

Trials
------

On a copy of the release build's eco database (the stage alone, four
threads) the setup pass made 193 swaps in its first round and 5 in its
second, with nothing taken back, and took setup at SS in the flow's timer
from -16.8 to +5.0 ps with hold unchanged. A sign-off run of the ``slack``
check alone on that database, finished (commit ``1829b86``, the setup pass
only), read setup at +2.96 ps and hold at +2.17 ps, and failed only because
the pending row of setup at SS had nothing left under it; the row was
removed (commit ``d307c32``). The hold pass (commit ``1be553c``) then slowed
19 cells, with their setup paths left at 17 ps or more: eleven launching
scan flops (``SDFHx1``, SLVT to LVT; ten in the atom unit, one in lane 5),
four ``BUFx2`` on scan paths (LVT to RVT), and an ``AO221x1`` and a
``BUFx2`` on each of two paths into the atom RAM's write data
(``wd_in[70]`` and ``wd_in[33]``).

Results
-------

The stage ran as part of sign-off run signoff-7 (``make signoff`` from a
clean checkout of commit ``1be553c``, see ``signoff_7.rst``) in 11.6 minutes
at eight threads, with the same swaps as the trial: 198 in the setup pass
(150 RVT and 48 LVT cells to SLVT; by kind 42 ``BUFx2``, 33 ``OA211x2``,
20 ``OA22x2``, 15 ``NAND2x1``, 12 ``BUFx6f``, 9 ``SDFHx1`` and others),
none taken back, and 19 in the hold pass (13 SLVT to LVT, 6 LVT to RVT),
none kept back. ``build/pilaster_icu/reports/vt_eco_swaps.txt`` lists them.
The trial at four threads and this run at eight made the same swaps in the
same order (their logs' swap lines compared equal).
The stage's own lines::

    VT_ECO before slow setup_ps -16.8 hold_ps 7.1 tns_ps -52.4
    VT_ECO before fast setup_ps 127.8 hold_ps 2.2 tns_ps 0.0
    VT_ECO round 1 endpoints_below_margin 45
    VT_ECO round 1 candidates 193
    VT_ECO round 2 endpoints_below_margin 1
    VT_ECO round 2 candidates 5
    VT_ECO round 3 endpoints_below_margin 0
    VT_ECO setup_pass slow setup_ps 5.0 hold_ps 7.2 tns_ps 0.0
    VT_ECO setup_pass fast setup_ps 129.5 hold_ps 2.2 tns_ps 0.0
    VT_ECO hold round 1 paths_below_target 11
    VT_ECO hold round 1 candidates 19
    VT_ECO hold round 2 paths_below_target 0
    VT_ECO after slow setup_ps 5.0 hold_ps 13.7 tns_ps 0.0
    VT_ECO after fast setup_ps 129.5 hold_ps 6.0 tns_ps 0.0
    VT_ECO after slow shift_hold_ps 13.7
    VT_ECO after fast shift_hold_ps 6.0
    VT_ECO after max_slew_violations 0 max_cap_violations 0
    VT_ECO swapped 198 taken_back 0 slowed 19 kept 0

.. list-table::
   :header-rows: 1

   * - database, timer
     - setup SS (ps)
     - TNS SS (ps)
     - setup FF (ps)
     - hold SS / TT / FF (ps)
     - slew and cap misses
   * - eco-6, flow (eco stage's extraction)
     - -16.8
     - -52.4
     - +127.8
     - +7.1 / not read / +2.2
     - 0
   * - eco-6, sign-off (signoff-6)
     - -16.8 (14 endpoints)
     - -58.7
     - +127.5
     - +7.1 / +5.9 / +2.2
     - 0
   * - vt-eco-7 setup pass, flow
     - +5.0
     - 0
     - +129.5
     - +7.2 / not read / +2.2
     - 0
   * - vt-eco-7 setup pass, sign-off (``--only slack``)
     - +3.0
     - 0
     - not read
     - not read / not read / +2.2
     - not run
   * - vt-eco-7, flow (finish-7's extraction)
     - +5.0
     - 0
     - +129.5
     - +13.7 / not read / +6.0
     - 0
   * - vt-eco-7, sign-off (signoff-7)
     - +3.0
     - 0
     - +129.3
     - +13.7 / +9.0 / +6.0
     - 0

Sign-off's worst setup path at SS is now ``force_data[5]`` into
``u_seq.head_data[5]`` (+3.0 ps), a force-port input that reads about 2 ps
worse at sign-off than in the flow, and its thinnest hold is
``u_atom.product_carry[16]`` into the scan input of
``u_atom.product_sum[15]`` (+6.0 ps at FF, both modes). The layout picture of
finish-7 is byte for byte that of finish-6 (``routed.png``): the swaps change
only implant layers, which the picture does not draw.

Not checked
-----------

- The hold pass judges each swap by the worst setup path through the cell
  at SS in the flow's timer, with the 5 ps margin that covers the measured
  2 ps between the flow and sign-off on the force-port paths; sign-off's
  worst setup (+3.0 ps) is on such a path, untouched by the hold pass.
- The stage checks hold in mode ``func`` only while it swaps. Shift adds the
  scan-enable net, which no swap touches; its summaries read hold with the
  test inputs free as well, and sign-off times both modes.
- TT is not loaded in the stage. Sign-off reads TT between SS and FF for
  setup and at +9.0 ps for hold.
- Leakage rose by the swaps: sign-off's leakage at TT is 1.45 mW
  (1.4 mW in signoff-6), and the SLVT share is in ``signoff_7.rst``.
