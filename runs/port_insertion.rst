Clock insertion at the port registers (finish-5)
================================================

The integration notes needed the mean clock insertion at the port registers
at SS and FF, measured on the routed block with extracted parasitics.
``make port_insertion`` now measures it. It runs ``scripts/port_insertion.tcl``
in two sessions, the slow corner alone and then the fast corner alone, on
``final/final.odb`` and ``final/final.spef`` of the build folder
(``ICU_BUILD``). The figures of a later closure run (finish-6) come from the
same command on its build folder.

The script walks the database from each input forward and from each output
backward through combinational cells to the first flop, clock gate or RAM.
``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` are left out. It reads the
functional SDC with the tree built and the SPEF, and it takes each port
register's insertion as the midpoint of the early and late arrival of the
rising edge. It prints ``FAIL`` lines and exits 1 when:

- the requested corner is not the only one loaded, or a standard-cell library
  of another corner is loaded;
- the database or the SPEF is missing or empty;
- no port register is found, or one is clocked on the falling edge;
- a clock net between ``clk`` and a port register has no parasitics;
- a port register has no propagated clock arrival.

Run on finish-5
---------------

The finish-5 database sits in the build folder of another checkout. Stage
keys hash the RTL file names with their full path, so that build is not
current for this checkout. The target was therefore run with the finish stage
marked as done, on a scratch build folder whose ``final`` folder
is a link to that of finish-5:

::

    make -o finish port_insertion ICU_BUILD=<scratch>/pilaster_icu FLOW_THREADS=2

Both sessions passed, in about two minutes each:

::

    PORT registers 348
    PORT clock nets above the port registers 108
    PORT edge  west                     215  min  257.3  mean  260.8  max  279.3 ps
    PORT edge  east                     117  min  268.8  mean  277.5  max  283.5 ps
    PORT edge  south                     16  min  277.0  mean  284.2  max  299.1 ps
    PORT all    all flops              17012  min  257.3  mean  283.3  max  300.0 ps
    FIGURE port_insertion_SS_ps mean 267.5 min 257.3 max 299.1
    FIGURE port_insertion_SS_offset_ps -15.8 (port registers less all flops)
    PASS port insertion at slow measured on 348 port registers
    ...
    FIGURE port_insertion_FF_ps mean 185.2 min 178.2 max 204.2
    FIGURE port_insertion_FF_offset_ps -8.8 (port registers less all flops)
    PASS port insertion at fast measured on 348 port registers

.. list-table::
   :header-rows: 1

   * - figure
     - integration notes before
     - finish-5, SS
     - finish-5, FF
   * - port registers
     - not yet measured
     - 348
     - 348
   * - mean insertion
     - not yet measured
     - 267.5 ps
     - 185.2 ps
   * - min, max
     - not yet measured
     - 257.3, 299.1 ps
     - 178.2, 204.2 ps
   * - mean of all 17,012 flops (the SDC's reference)
     - not given
     - 283.3 ps
     - 194.0 ps
   * - early, late mean at the port registers
     - not given
     - 248.2, 286.8 ps
     - 172.4, 198.1 ps

The 348 registers are 215 behind the west edge (212 from ``force_data``),
117 behind the east edge and 16 chain ends. Seven clock gates also end port
paths and are left out. The count equals that of sign-off's port skew
check in signoff-4, and the all-flop means equal signoff-4's clock arrival
figures at SS and FF. The force skid registers are the earliest flops of the
whole block (``u_seq.skid_data[26]``, 257.3 ps at SS), so the port registers
arrive 15.8 ps ahead of the SDC's reference at SS and 8.8 ps at FF. The
integration notes give what this means for the port slacks.

The walk finds up to 7 cells between a ``force_data`` pin and its registers
and up to 10 from ``pos_ready``. The Pilaster-ICU specification (section Sizes
and margins) has each port path as one wire and one buffer. Which cells these
are was not traced here.

Parasitics
----------

A first version required every driver in the SPEF to be annotated, and it
failed on finish-5 with 96 drivers without parasitics. They are the unread
input ``test_mode``, the unconnected outputs of the 35 clock tree dummy loads
(``clkload0`` to ``clkload34``) and the atom RAM outputs ``rd_out[196]`` to
``rd_out[255]`` (the zero field of the atom word). None of them is on a clock
path, so none can change a clock arrival. The check now requires every clock net above the port
registers to be extracted (108 nets on finish-5) and lists the other drivers:

::

    PORT parasitics .../final/final.spef, 96 drivers without and 0 with partial parasitics
    PORT not extracted clkload0/Y

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - run
     - result
   * - build folder with the finish-5 database and no SPEF
     - ``make -o finish port_insertion``
     - ``FAIL missing or empty input .../final/final.spef``, make stops
   * - ``ICU_PORT_CORNER=fast`` in a session with ``CORNERS=slow``
     - the script alone in the flow's run target
     - ``FAIL the session must load the fast corner alone, not CORNERS='slow'``
   * - both corners loaded (the configuration's default)
     - the script alone in the flow's run target
     - ``FAIL the session must load the slow corner alone, not CORNERS='slow fast'``
   * - database of the block's 237 ports joined by 117 buffers, no flop
     - ``make -o finish port_insertion``
     - ``PORT registers 0``, ``FAIL no port register found``, make stops

The SPEF of the last case was a placeholder. The script stops before it
reads the SPEF, so the placeholder was never read.

Finish-6
--------

``make -o finish port_insertion`` on finish-6, after the eco stage's clock
trim (``excerpts/port_insertion_finish_6.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - port registers, mean (min, max) in ps
     - all flops, mean (ps)
     - port registers less all flops (ps)
   * - SS
     - 273.1 (267.2, 299.0)
     - 283.6
     - -10.5
   * - FF
     - 184.8 (178.1, 204.2)
     - 194.1
     - -9.3

Sign-off run signoff-5 read the same two all-flop means.

Not checked
-----------

- The failures for a library of another corner under the requested corner's
  name, a falling-edge port register, a clock net without parasitics and a
  missing arrival were not provoked.
- The walk is structural. It does not apply the case analysis of mode
  ``func``, and a register reached only through logic that case analysis
  blocks would still count. The count matches sign-off's on finish-5.
- Only ``final.spef`` of the finish stage was read, not the extraction of
  sign-off. ASAP7 has one set of extraction rules, so both corners read the
  same SPEF.
- TT was not measured.
