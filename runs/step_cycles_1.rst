Step cycles on a box whose corrections do not merge (step-1)
===========================================================

The workload run measured 6,534 cycles on a box of eight ring molecules, one
per bank, whose consecutive bonds share a group. Many corrections to one atom
then merge in the four-entry merge buffer before SCATTER's read-modify-write
(702 atom RAM accesses a SCATTER instead of 1,024). Neither the statement of
work nor the specification makes the placement of constraints a condition
of the step limit, and the host may place a molecule's bonds so that no two
of a group share an atom.

Change
------

``model/gen_cases.py`` gives the workload case a box in which each bank holds
one ring of 32 atoms (classes C C O C C N C C, four times round, bond length
0.5), with bond e at constraint ``32 bank + 4 (e mod 8) + e div 8``. No two
constraints of a group share an atom, every neighbor is in the constraint's
own bank, and no correction merges. The old box is kept as
``ring_molecule_box`` for the reset cases, whose streams are unchanged byte
for byte. A model test checks that the workload box's merge pattern has no
merge at 6, 7 and 8 lanes (and that the ring-molecule box has some). The
schedule estimate's tests of the step limit now fail with this box and are
marked as expected failures, since the limit is missed.

Runs
----

Six lanes: ``signoff run signoff/pilaster_icu.toml --only bench`` on RTL
``dfe3b26``, every bench run passing::

    figures: bench_step_cycles=7022

Seven and eight lanes: the locked bench built with Verilator in a scratch
folder, with a copy of the top whose ``NUM_LANES`` default was changed, on
streams written with ``gen_cases.py --lanes 7`` and ``--lanes 8``. Placements
(b) and (c) ran on the six-lane scratch bench only.

.. list-table::
   :header-rows: 1

   * - box
     - 6 lanes
     - 7 lanes
     - 8 lanes
   * - limit
     - 6,608
     - 6,342
     - 6,144
   * - ring molecules (corrections merge)
     - 6,534
     - 6,161
     - 5,701
   * - workload box: one ring per bank, no merge
     - 7,022
     - 6,643
     - 6,183
   * - (b) eight triangles and two four-rings a bank, slots shuffled
     - 7,010
     - not run
     - not run
   * - (c) random bonds within each bank
     - 7,014
     - not run
     - not run
   * - model schedule, no merging
     - 7,023
     - 6,708
     - 6,277

The released RTL (``678ac09``) measures the same 7,022 cycles on the workload
box, so the closing round of RHS and ROT costs no cycle there.

In the schedule's six-lane pass table only SCATTER grows, from 745 to 1,067
cycles in each of the two series (702 to 1,024 atom RAM accesses). The
single-port atom RAM takes one read and one write for each end of each
constraint, so two SCATTER passes cost 644 cycles more than with the ring
molecules. Placements (b) and (c) let 25 of 512 corrections merge, so the
workload box is the slowest of the three.

Result
------

The limit is missed by 414 cycles at six lanes (6.3%), and also at seven and
eight lanes. No RTL change was made for it: the SCATTER passes are bound by
the atom RAM's single port, which the statement of work fixes. The miss
stands in ``tb/pending`` under ``pilaster_icu*:goals:bench_step_cycles``.

Not covered
-----------

- The schedule's ``step`` line adds a merge-buffer flush to each SCATTER
  even where nothing merges, so it reads 7,039 at six lanes, 16 cycles over
  the bench. Its ``no merging`` line matches the bench within one cycle.
- The workload box has only two-neighbor constraints. Three-neighbor
  constraints run in the reset cases, which keep the ring-molecule box.
- Power from the workload run now comes from this box. Figures of runs
  before step-1 come from the ring-molecule box.
