Placements 4 and 5
==================

Place-4 ran ``make place`` on the RTL that negates the scatter product of
atom a in multiplier stage 1 (the Booth digits' signs are flipped), so that
``mul_neg`` no longer drives 312 XOR gates in front of the merge-buffer sum.
Synthesis gave 111,227 cells (113,389 before). Global placement now runs in
the functional mode with ``scan_en`` and ``test_mode`` held at 0, as the SDC
sets them; they are freed only for port buffering and ``repair_design``.
Place-5 is the same netlist on the frozen outline.

Timing was read as for place-3 (OpenSTA, ``constraints/func.sdc``, placement
parasitics, ideal clocks, slow corner).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - outline
     - WNS (ps)
     - worst group
   * - place-3 (earlier session)
     - b4cf038
     - from synthesis
     - -37.9
     - ``mul_neg`` to the merge buffer
   * - place-3 repeated
     - b4cf038
     - from synthesis
     - -168.2
     - ``mul_neg`` to the merge buffer, then lane 5 ``operand_b_q``
   * - place-4
     - atom negation in stage 1
     - from synthesis
     - -211.5
     - ``mul_select`` to the merge buffer
   * - place-5
     - atom negation in stage 1
     - frozen, 235.008 x 187.920 um
     - -185.0
     - lane 3 ``operand_b_q`` (-185.0), ``mul_neg`` (-150.8)
   * - place-5 with the old ``place.tcl``
     - atom negation in stage 1
     - frozen
     - -214.0
     - lane 3 ``operand_b_q``

The same RTL and scripts as place-3 (synthesis again gave exactly 113,389
cells) now place at -168.2 ps, not -37.9 ps. The earlier figure could not be
reproduced with the tools installed on this machine, so it is not used as a
reference. Against the repeat, the negation in stage 1 removes the XOR level
and shortens the ``mul_neg`` paths by about 15 ps, and the worst paths now
alternate between the atom unit's merge-buffer add and the lane operand
select, depending on placement. Holding the test inputs at 0 during global
placement changed WNS by 29 ps on the same netlist and outline.

A synthesis with ABC's delay target lowered from 889 to 680 ps
(``ABC_CLOCK_PERIOD_IN_PS``) gave a netlist identical to the one at 889 ps,
so ABC's own timing model already meets 680 ps, and the gap to placed
timing is wire and buffer delay. Place-5's worst lane path spends about
290 ps in placement buffers and weak drivers (``SDFHx1`` outputs, an
``OR3x1`` and a ``NAND2x1`` on long wires), which ``repair_timing`` after the
tree is expected to size up. The setting was taken out again.

Outline. Place-4 measured 16,659.0 um2 of cells and taps, with 6,551.6 um2
of macros and halo inside the core. ``scripts/frozen_outline.py`` (``make
outline``) gives a core of 230.688 x 183.600 um and a die of 235.008 x
187.920 um (44,162.7 um2, width to height 1.2506), at 46.5% of the free area
once the core height is rounded to whole eight-row steps. Place-5 uses it.

Not run on these databases: global route.
