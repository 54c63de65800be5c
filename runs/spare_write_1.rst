Spare-bank writes of the last round (spare-1, sweep-1)
=====================================================

At six lanes, with N_A = 2 and N_C = 233 and every constraint between atoms 0
and 1 without neighbors, constraint 232 is alone in spare group 10 (bank 7,
group 2), which lane 4 takes at position 10, the last of the 11. Lane 3 takes
spare group 9 (bank 7, group 1) at position 9. In RHS and ROT a lane held its
spare-bank writes of round q until round q + 1 had started, but the last round
was exempt. Lane 3's held writes of round 9 went out as round 10 started, and
lane 4's single active constraint had its pair difference after two RAM
reads, so its write fell in the same cycle. Both lanes drove bank 7's write
port, and the bank's AND-OR select merged their addresses and data.

Fix
---

The sequencer starts a closing round with no group after the last round of
RHS and ROT (commit ``dfe3b26``). No round is exempt from the hold any more.
The last round's spare-bank writes wait for the closing round, and
``round_ready`` keeps the closing round back while a lane still has
spare-bank writes of the round before pending, as for every other round.
DIR keeps its four-cycle windows, in which no write is exempt. Slot passes
issue one position in all lanes at once, and a position never gives two
lanes groups of one bank.

The case is the third configuration of the bench's ``partial`` run, written
by ``model/gen_cases.py`` after a reset: 2 atoms and 233 constraints on one
pair, one step, positions compared with the model and the bank's assertion
on.

Runs
----

spare-1 is ``signoff run signoff/pilaster_icu.toml --only bench`` with the
new case, on the released RTL (``678ac09``) and on ``dfe3b26``::

    released  FAIL  bench  14 of 15 items passed
              fail run/case=partial,gaps,seed=3: %Error: icu_bank.sv:67: Assertion failed in
              pilaster_icu_tb.dut.g_bank[7].u_bank.g_spare: 'assert' failed.
    dfe3b26   PASS  bench  15 of 15 items passed
              figures: bench_step_cycles=6534

sweep-1 is ``scripts/spare_write_sweep.py -j 4``: the bench built at 6, 7
and 8 lanes (a copy of the top with its ``NUM_LANES`` default changed, since
the bench sets no parameter, and a bound module that prints the lane count
elaborated), with the pair box for every N_C from 1 to 256 and 50 random
legal boxes per lane count (two steps each), every box after a reset.

.. list-table::
   :header-rows: 1

   * - lanes
     - boxes
     - released RTL: pass, assertion, other
     - ``dfe3b26``: pass, assertion, other
   * - 6
     - 306
     - 305, 1 (N_C = 233), 0
     - 306, 0, 0
   * - 7
     - 306
     - 306, 0, 0
     - 306, 0, 0
   * - 8
     - 306
     - 306, 0, 0
     - 306, 0, 0

At seven lanes the eight spare groups sit at positions 0 to 7 of 10, so the
last round never holds one and the old exemption did no harm there. Eight
lanes have no spare bank. The step of the workload run is unchanged at
6,534 cycles on the box of that time.

Not covered
-----------

- The sweep runs each box with one bench setting (seed 1, no gaps or
  stalls). Only 12 of the random boxes at six lanes and 7 at seven lanes
  reach a spare bank, so most of its spare-bank load comes from the pair
  boxes.
- On the released RTL the assertion stops the run, so the positions of the
  failing step were not compared there.
- Why N_C = 234 to 256 did not collide on the released RTL (more active
  threads in spare group 10 move lane 4's write later) was not traced
  cycle by cycle.
