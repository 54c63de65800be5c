Pilaster-ICU integration notes
==============================

These notes are for the chip team that places 32 copies of Pilaster-ICU. The
ports and packets are in the Pilaster-ICU interface specification; the
algorithm, the floorplan and the power grid are in the Pilaster-ICU
specification.

Views
-----

``make views`` writes the hand-off views into ``build/pilaster_icu/views``:
the GDS, the abstract LEF, Liberty timing models at SS and FF (each written in
a session with one corner loaded, from an SDC without driving cells), the
final netlist, the SPEF of each corner and the SDC of each mode. Every figure
that rests on the two SRAM models is an estimate, because their Liberty views
are typical only and are derated by 10% at every corner.

Clock
-----

``clk`` is the only clock. Port budgets count from the mean arrival of the
clock at the unit's registers, not from the ``clk`` pin. The chip clock tree
must therefore deliver ``clk`` to the pin early by the unit's own insertion
delay, so that the outside registers of the force array and of the
halo-exchange block see the same edge as the mean register arrival inside the
unit. This is a requirement on the chip tree. The insertion delay that the
chip tree must allow for, measured at each corner on the routed unit, is in
the table below; it is taken from the run named there.

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion at the port registers
     - run
   * - SS
     - not yet measured
     - (no routed run yet)
   * - FF
     - not yet measured
     - (no routed run yet)

Reset
-----

``rst_n`` is asynchronous at the pin and is synchronized inside by four
flops. Hold it low for at least four ``clk`` cycles with the clock running.
The unit is then locked until a full configuration (CFG_START to CFG_DONE)
has been loaded, so a force array that was not reset with the unit cannot
start a step with stale packets.

Scan
----

Eight chains, ``scan_in[k]`` to ``scan_out[k]``, stitched by location and
balanced within 10%. Shift with ``test_mode`` and ``scan_en`` at 1 at up to
200 MHz. The scan flops (SDFHx1) have only an inverting output, so a chain
may invert; ``scripts/scan_shift.sh`` derives each chain's parity from the
netlist. Clock gates open with ``scan_en``.

Power
-----

VDD and VSS are block pins on M9. M8 and M9 inside the unit carry power
only. The static IR-drop limit of 3% per rail is the unit's own share; drop
in the chip grid above the M9 pins adds to it and must be budgeted by the
chip.
