Leakage ECO on the released database (leakage-eco-1, signoff-eco-1)
===================================================================

The released block (tag ``v1.1``, sign-off run signoff-7) leaks 1.450 mW at
TT in the workload run: 1.160 mW in the nine SRAM macros, fixed by their
views, and 0.2895 mW in standard cells, of which the 22,095 SLVT cells give
0.263 mW. The chip places 32 copies and shares its leakage budget among
them, and the budget is set at SS and 100 C, where the same cells leak 6.6
times more (1.914 mW). The ECO's goals are a leakage of at most 1.30 mW and
a total power of at most 112.71 mW at sign-off, with every locked limit and
the release's margins kept, and no cell or wire moved.

Method
------

``eco/leakage.tcl`` (``make leakage_eco``) reads the released final
database and the SPEF that the finish stage extracted from it, with both
corners, and writes its own database, DEF, GDS and SPEF into
``build/pilaster_icu_eco``. The kit's RVT, LVT and SLVT views of a cell
share their layout but for the threshold implant (``vt_eco_7.rst``), so a
swap changes no wire, via, pin, fill shape or position, and the released
extraction stays valid while the ECO swaps.

- Candidates are core cells with a slower twin. The registers, the clock
  gates and every cell with a pin on a clock net keep their cells, so that
  the tree's loads and with them insertion, skew and the port registers'
  arrival stay those of the release.
- The first step takes SLVT cells to LVT, the second LVT cells, those of the
  first step included, to RVT.
- Each step orders its candidates by leakage saved at SS (the kit's
  state-independent figure) per picosecond of slack spent. The slack spent
  is estimated as 30% (SLVT to LVT) or 40% (LVT to RVT) of the cell's own
  delay at SS, a little above the 17 to 24% and 23 to 33% by which the
  kit's tables grow.
- In batches of 2,000 in that order, a candidate is swapped when the worst
  setup slack through it at SS, less its cost, keeps 6 ps. The batch is then
  timed as a whole, and any swap that breaks setup at SS (5 ps margin), hold
  at either corner (6 ps, or the value before where lower), slew or
  capacitance is taken back: on each failing path the batch's swaps, least
  leakage first, until their cost covers the deficit, or else the batch's
  swaps beside the path (loads of its nets and drivers of its cells' other
  inputs, whose slower slew the timer carries through). A round that can
  blame no swap takes the whole batch back.

Two faults of the first trials were mended before this run. The database
names hierarchical cells with escaped brackets and the timer without, so the
take-back found only the cells of flat names and took whole batches back;
cells now go by the timer's names. A data cell that loads a clock net (the
trial's batch moved the launch clock of ``u_reset.stage3`` by 0.5 ps) changed
the tree's delay by its input capacitance; such cells are now left out.

Run
---

Run leakage-eco-1 is ``make leakage_eco FLOW_THREADS=4`` on the release
build of signoff-7, whose stages it reused, with the ECO's scripts as they
stood just before commit ``4b54813`` (which added the candidates report), in
18 minutes and 6.4 GB, with a from-empty build running beside it. The
stage's own lines (``runs/excerpts/leakage_eco_1.txt``)::

    LEAKAGE_ECO before slow setup_ps 5.0 hold_ps 13.7 tns_ps 0.0
    LEAKAGE_ECO before fast setup_ps 129.5 hold_ps 6.0 tns_ps 0.0
    LEAKAGE_ECO before liberty_leakage_ss_nw RVT 192278.5 LVT 197630.5 SLVT 2373901.2 total 2763810.1
    LEAKAGE_ECO step SL candidates 19934
    LEAKAGE_ECO step SL tried 19934 no_slack 3609 swapped 15953 taken_back 372
    LEAKAGE_ECO after_slvt slow setup_ps 5.1 hold_ps 13.7 tns_ps 0.0
    LEAKAGE_ECO step L candidates 27479
    LEAKAGE_ECO step L tried 27479 no_slack 11208 swapped 14907 taken_back 1364
    LEAKAGE_ECO after slow setup_ps 5.0 hold_ps 16.8 tns_ps 0.0
    LEAKAGE_ECO after fast setup_ps 128.4 hold_ps 6.0 tns_ps 0.0
    LEAKAGE_ECO after slow shift_hold_ps 16.8
    LEAKAGE_ECO after fast shift_hold_ps 6.0
    LEAKAGE_ECO after max_slew_violations 0 max_cap_violations 0
    LEAKAGE_ECO after liberty_leakage_ss_nw RVT 225772.1 LVT 199696.8 SLVT 902723.0 total 1328191.9
    LEAKAGE_ECO swapped 23522 taken_back 1736

Of the 1,736 swaps taken back, 834 broke setup, one broke hold at SS (an
SLVT cell beside a hold path), and 901 were the last batch of the second
step, taken back whole. 23,522 cells changed in all:

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - SLVT to LVT
     - 8,615
   * - SLVT to RVT (both steps)
     - 7,338
   * - LVT to RVT
     - 7,569

By cell kind, for the twelve kinds with the most candidates (the
candidates of the second step include the cells that the first step made
LVT):

.. list-table::
   :header-rows: 1

   * - kind
     - SLVT candidates
     - SLVT to LVT
     - LVT candidates
     - LVT to RVT
   * - all kinds
     - 19,934
     - 15,953
     - 27,479
     - 14,907
   * - ``BUFx2``
     - 106
     - 77
     - 6,437
     - 4,525
   * - ``XNOR2x2``
     - 2,815
     - 2,178
     - 2,518
     - 759
   * - ``AO21x1``
     - 1,911
     - 1,571
     - 1,717
     - 918
   * - ``MAJx2``
     - 1,144
     - 948
     - 1,083
     - 426
   * - ``OA21x2``
     - 1,045
     - 937
     - 1,031
     - 574
   * - ``INVx1``
     - 990
     - 839
     - 911
     - 497
   * - ``XOR2x2``
     - 975
     - 790
     - 870
     - 303
   * - ``AO221x1``
     - 900
     - 743
     - 822
     - 579
   * - ``OA211x2``
     - 838
     - 634
     - 881
     - 333
   * - ``AND4x1``
     - 851
     - 734
     - 822
     - 548
   * - ``OR2x2``
     - 757
     - 672
     - 868
     - 632
   * - ``OR3x1``
     - 767
     - 510
     - 692
     - 224

``build/pilaster_icu_eco/reports`` lists every swap
(``leakage_swaps.txt``), the swaps by cell and step (``leakage_kinds.txt``),
what was taken back and why (``leakage_taken_back.txt``) and the candidates
by cell (``leakage_candidates_SL.txt``, ``leakage_candidates_L.txt``).

The candidates report was added to the script after this run, and the
procedures that only the threshold ECO stage uses were then taken out of
``eco/threshold.tcl``. Run leakage-eco-2 ran the ECO again with those
scripts, as committed with this record (``make leakage_eco`` into a scratch
build folder, 20 minutes on four threads). Its swap list, its take-back
list, its DEF and its database were byte for byte those of leakage-eco-1,
and the table above is from its candidates report.

Results
-------

Leakage is from ``scripts/leakage_report.py`` on both databases with the
workload activity of signoff-7's power check. Its TT figure of the released
database equals sign-off's per instance.

.. list-table::
   :header-rows: 1

   * - figure
     - release (signoff-7)
     - ECO (leakage-eco-1)
   * - standard-cell leakage at SS
     - 1.914 mW
     - 0.932 mW (-51.3%)
   * - standard-cell leakage at TT
     - 0.2895 mW
     - 0.1279 mW (-55.8%)
   * - SLVT cells, SS and TT
     - 22,095, 1.616 and 0.263 mW
     - 6,142, 0.620 and 0.101 mW
   * - leakage at TT, macros included
     - 1.450 mW
     - 1.288 mW
   * - SLVT share (``scripts/vt_share.py``)
     - 18.10%
     - 5.03%
   * - setup at SS / FF, flow's timer
     - +5.0 / +129.5 ps
     - +5.0 / +128.4 ps
   * - hold at SS / FF, flow's timer (both modes)
     - +13.7 / +6.0 ps
     - +16.8 / +6.0 ps
   * - slew and capacitance misses, flow's timer
     - 0
     - 0
   * - clock skew and insertion at SS (``make eco_clock_report``)
     - 35.9, 322.0 ps
     - 35.9, 322.0 ps
   * - port registers' mean arrival, SS and FF
     - 273.1, 184.8 ps
     - 273.1, 184.8 ps

The SLVT cells that remain are mostly the clock tree and the clock gates
(``ICGx5``, ``BUFx4f`` and ``BUFx12`` are among the ten kinds with the most
leakage) and cells on paths within the 5 ps margin. The registers, all RVT
but a few, now give the largest share at SS (``SDFHx1``, 11%).

The layout picture is that of the release: the swaps change only the
implant layers, which the picture does not draw.

Sign-off
--------

Run signoff-eco-1 is ``signoff run signoff/pilaster_icu_eco.toml -j 8
--record`` with the configuration of commit ``4b54813``, on the release
build with the ECO database
of leakage-eco-1, in 21 minutes. A first attempt beside the from-empty
build's detailed routing was stopped by the machine's memory (the driver was
killed with signal 9 after 8 minutes); this one ran after that build's eco
stage had ended. Its lines::

    PASS  frozen       25 of 25 items passed, 343 s
    PASS  power        3 of 3 items passed, 779 s
    PASS  slack        36 of 36 items passed, 841 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pilaster_icu-leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change to ports, logic, placement, clock tree, pins, pin
order, outline or any layer from V0 to M9, with 23,522 cells resized and none
added, removed or moved. The goals read ``leakage_power_mw`` 1.288 (at most
1.30) and ``power_mw`` 111.9 (at most 112.71). ``record`` had no rows of this
configuration to compare with, so the run wrote them.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release (signoff-7)
     - ECO (signoff-eco-1)
   * - setup, ``func``, SS / TT / FF (ps)
     - +3.0 / +85.7 / +129.3
     - +3.0 / +86.0 / +128.2
   * - hold, ``func`` and ``shift``, SS / TT / FF (ps)
     - +13.7 / +9.0 / +6.0
     - +16.8 / +11.3 / +6.0
   * - setup, ``shift``, SS / TT / FF (ps)
     - +529.3 / +611.2 / +653.4
     - +523.2 / +607.7 / +651.4
   * - worst slew at SS, capacitance at SS
     - 0.280 ns, 16.8 fF, none over
     - 0.294 ns, 16.7 fF, none over
   * - leakage, workload at TT
     - 1.450 mW
     - 1.288 mW
   * - power, workload at TT
     - 112.70 mW
     - 111.90 mW
   * - internal power, energy of the workload run
     - 81.38 mW, 3,122.3 nJ
     - 80.81 mW, 3,100.0 nJ
   * - clock skew, port skew at SS, clock pin slew at TT
     - 32.8 ps, 16.6 ps, 57.6 ps
     - 32.8 ps, 16.6 ps, 57.6 ps
   * - IR drop, VDD / VSS
     - 1.61% / 1.50%
     - 1.61% / 1.50%

The worst setup path at SS is again a force-port input, ``force_data[74]``
into ``u_seq.head_data[74]``. The setup of ``rst_n`` in mode ``shift`` lost
6 ps to its input buffer's slower threshold and keeps 523 ps.

The project's own checks on the ECO database, run one by one as ``make
signoff`` runs them, all passed: clock skew 35.9 ps and insertion 322.0 ps
(``make eco_clock_report``), port registers at 273.1 and 184.8 ps (``make
eco_port_insertion``), the four-state reset check on the ECO's netlist (90
edges), the shift through all eight chains, the SLVT share (5.03%), and the
read-back of the ECO's views with both modes and the ``rst_n`` bound (372
checks). ``scripts/leakage_report.py`` with the activity of signoff-eco-1
gave the same standard-cell leakage as with
the activity of signoff-7, 0.932 mW at SS and 0.1279 mW at TT
(``runs/excerpts/leakage_report_eco_1.txt``).

Not checked
-----------

- The cost of a swap is estimated from the cell's own delay. The batches are
  judged by the timer, so the estimate only orders them and sets how many
  are taken back.
- TT is not loaded in the stage. Sign-off reads it.
- The stage judges hold in mode ``func``; its summaries read hold with the
  test inputs free as well.
- The last batch of the second step was taken back whole, because one path
  below the margin had no swap of the batch on it or beside it. Its 901
  candidates were not tried again.
