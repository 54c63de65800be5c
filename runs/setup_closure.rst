Setup closure in the atom unit (synth-9 to synth-11, place-8, place-9)
=====================================================================

Sign-off run signoff-3 missed setup at SS in ``func`` by 116.4 ps at 2,604
endpoints (TNS -68.6 ns). The misses by unit and start point are in
``signoff_3_setup.rst``: 747 in the atom unit (worst -116.4 ps), 1,573 in the
lanes (worst -76.2 ps) and 284 in the step sequencer (worst -36.1 ps).

Cause
-----

Two faults added up on the same paths.

- Each stage-2 control of the atom unit (``mul_kick``, ``mul_select``,
  ``mul_neg``, the tie flag ``product_tie``) and the stage-1 kick select
  (``mul_in_kick``) was one flop that drove a whole slice of the merge-buffer
  datapath, 50 to 290 loads. In signoff-3 the worst path spent 98 ps in the
  clock-to-output of ``mul_kick`` and 138 ps in its buffer tree before the
  first gate of the sum.
- ABC maps a module as one network and relaxes every cone up to the depth of
  the deepest one (``synth_modules.rst``). On the flat design the deepest cone
  was the atom unit's stage 2 itself, so the 52-bit sums came out as carry
  chains and every other cone of the design, the lanes among them, was mapped
  for area up to the same depth.

Fix
---

The RTL change (commit ``7dd54d8``) leaves the schedule and the pipeline
depth as they were, so the specification and the model are unchanged.

- ``icu_fanout_reg`` holds copies of a control. Each copy has the same input
  and clock as the flop it stands for, so it holds the same value in every
  cycle. Stage 2 now takes its kick, entry select, sign and tie flags from one
  copy per 16 or 32 bits, stage 1 takes its kick select from one copy per
  operand, the sums read the read-data register from a copy of their own, and
  each lane takes ``pass_start`` from a copy of its own.
- ``icu_atom_slice`` holds stage 2 of one coordinate (base select, the
  compressor rows, both 52-bit sums and the pair difference).
- ``flow/synth.tcl`` maps ``icu_fanout_reg`` and ``icu_atom_slice`` on their
  own (``ICU_MAPPED_APART`` in ``flow/config.mk``) and flattens after mapping.
  No ``opt`` pass follows the flatten, since ``opt_merge`` would fold the
  copies into one flop again. The rest of the design is mapped flat as before.

Synthesis, OpenSTA at SS with an ideal clock and no wires:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - mapped apart
     - cells
     - area (um2)
     - worst slack (ps)
   * - synth-6 (frozen netlist)
     - ``87274d4``
     - none
     - 111,227
     - 19,398
     - +33.1
   * - synth-9
     - slices and copies, first cut
     - slices, copies
     - not kept
     - 19,619
     - +90.8
   * - synth-10
     - same
     - slices, copies, lanes, lane multipliers
     - 122,370
     - 20,266
     - +71.7
   * - synth-11
     - ``7dd54d8``
     - slices, copies
     - 114,088
     - 19,738
     - +94.8

With the atom unit's stage 2 mapped apart, no lane endpoint stays within
100 ps of the clock in synth-9, so mapping the lanes apart as well (synth-10)
costs 3.3% of area and gains nothing. The flow keeps synth-11.

Placement
---------

Run place-8 placed synth-11 with the placement stage as it was, which does
not repair setup: -92.3 ps, worst from ``u_atom.product_sum`` through the
sum into the entries. The cells that ABC chose for the sum were sized for no
wire (an ``AO21x1`` on 6.7 fF took 52 ps, an ``OA211x2`` on 7.6 fF took
71 ps). A setup repair at the end of the placement stage, in the functional
mode, took a copy of that database to -0.7 ps in 64 s, with 89 buffers, 70
upsized cells and 247 threshold swaps. ``flow/place.tcl`` now runs it
(place-9, commit ``4baed4c``).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - utilization
   * - place-6 (frozen netlist)
     - -185.0
     - -119.4
     - 46.4%
   * - place-8 (synth-11)
     - -92.3
     - not kept
     - 45.8%
   * - place-9 (synth-11, setup repair)
     - -7.2
     - -0.15
     - 45.8%

Placement figures are OpenSTA at SS with placement parasitics, ideal clocks,
5% derates and 27 ps of setup uncertainty. Place-9 meets the gate for a
clock-tree run (-45 ps) and the floorplan check (45.8% against 46% within one
point, ``make check_floorplan``).

Checks of the new RTL
---------------------

- ``signoff run --only lock,design,bench,coverage,mutants``: all pass, step
  6,534 cycles. One mutant survives
  (``rtl/icu_lane.sv:980``, ``issue_place[6]`` stuck at 1).
- ``rtl`` and ``equiv`` of sign-off, run on the netlist of place-8 after a
  setup repair through a configuration that names that database: both pass.
  17 of 53,905 compare points of ``rtl`` rest on random cycles
  (``u_atom.inv_mass``).
- Four-state reset check on the RTL: pass.
