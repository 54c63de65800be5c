First synthesis and the lane count
==================================

The whole RTL was synthesized by the flow's synthesis stage (``make synth``,
ORFS Yosys with the settings of ``flow/config.mk``, slow corner) at each
lane count, with ``VERILOG_TOP_PARAMS="NUM_LANES L"``, from commit
``2a3a480``'s RTL (the bench passed at eight lanes on that RTL).

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - cells
     - flops
     - area (um2, with the nine macros)
   * - 8
     - 137,325
     - about 20,200
     - 22,462
   * - 7
     - 125,607
     - about 18,400
     - 20,987
   * - 6
     - 112,677
     - about 16,500
     - 19,361

Each lane costs about 12,300 cells. We set ``NUM_LANES`` to 6, the count that
comes nearest 52,000 cells. The design is still more than twice the estimate
of the statement of work. Nothing was cut or padded. The causes, from the
units' own trial syntheses:

- a lane holds about 1,130 flops of operand store against the 480 estimated,
  of which about 720 bits buffer the neighbor directions that COUPLE's slot
  table delivers twelve cycles ahead of their use;
- the atom update unit is about 26,700 cells with about 4,000 flops: its
  merge buffer holds four whole atom words, and the position FIFO, the three
  32x19 multipliers and the read-modify-write pipeline are wide;
- the flop count is about 16,500 at six lanes against the plan's 11,000.

With six lanes the bench's workload run gives ``step_cycles`` 6,852. The
statement of work restates the limit for fewer lanes by lengthening the
lane-bound passes by 8/6; the model's schedule gives 6,608 for six lanes.
The locked goal ``bench_step_cycles`` keeps 6,144, which is the eight-lane
figure; it is listed as pending with this reason.
