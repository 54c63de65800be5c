# Pilaster-ICU

Pilaster-ICU is the integration and constraint unit of a molecular dynamics
accelerator. For a home box of up to 256 atoms and 256 bond constraints it
takes one force packet per atom and step, applies a velocity Verlet kick and
drift, solves the constraints by P-LINCS on six solver lanes (a fourth-order
expansion over up to three neighbors per constraint, then a rotation
correction), corrects positions and velocities, and streams the corrected
positions out. It is one flat ASAP7 hard macro at 1.125 GHz (889 ps) with
nine SRAM macros: eight constraint banks and one atom RAM.

![routed layout](runs/routed.png)

The picture shows the routed design of run `route-1` (cells coloured by
unit: atom update unit red, step sequencer green, crossbar black, lanes in
their own colours, gates that lost their unit name in flat synthesis grey).

## RTL freeze

The RTL is frozen at commit `87274d4` (the atom unit's negation moved into
the multiplier's Booth digits, after run `place-3`). Later RTL changes need a
reason from a report, a review or a failing test. The outline was fixed at
the freeze from the placed cell area of that RTL (run `place-4`, 16,659 um2
of cells and taps): a die of 235.008 x 187.920 um, 44,162.7 um2, width to
height 1.2506, with a core of 230.688 x 183.600 um at 46.4% of the free area
(`scripts/frozen_outline.py`, `make outline`; `flow/stages.mk` holds it).

## Status

Figures are from the frozen RTL (commit `87274d4`), runs `place-5` (frozen
outline), `cts-3`, `groute-2`, `route-1`, `finish-3` and the whole recorded
sign-off run `signoff-2` on that GDS (`runs/signoff_2.rst`,
`runs/signoff.csv`; flow of commit `0777950`, bench of commit `6d4d0ee`).
Nothing is signed off: the verdict is `SIGNOFF OPEN`, with `slack` (setup at
SS), `electrical` (slew on one tie net), `rtl` (register pairing), `clocks`
(clock pin slew at TT) and `goals` (step cycles) open, and signoff/pending
lists each miss. The eco stage (tie cells per load on the routed database)
stopped in detailed route with DRT-1231 on a pin it had not touched, so
`finish-3` read the routed database unchanged.

| target | limit | measured | state |
|---|---|---|---|
| bench, twelve runs, bit-exact against the model | pass | 15 of 15 items | met (`bench`) |
| bench on the synthesized and final netlists | pass | 24 of 24 (run `fix-1`); 2 of 24 in `signoff-1`, where the bench judged `pos_valid` before reset had reached it | met after the bench fix (`gatesim`) |
| coverage, lines and branches | 90% | 98.98% lines, 98.69% branches | met (`coverage`, in CI) |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | met (`mutants`); two survivors, both unobservable (below) |
| equivalence, final against synthesized | proved | 6 of 6 | met (`equiv`, gate clones proved as enables) |
| final netlist against the RTL | proved | 3,538 registers unequal, 3,236 unpaired | open: pending row `rtl` |
| structure, crossings | pass | pass after listing `test_mode` and the shift-mode reset crossing | met (run `fix-1`) |
| step cycles, workload run | 6,144 for eight lanes; 6,608 restated for six | 6,534 | pending row: the locked figure is the eight-lane limit |
| cells at synthesis | about 52,000 | 111,227 (six lanes) | open: more than twice the estimate, see `runs/synth_lanes.rst`; `size` passes (at most 1.5 times 104,000) |
| outline | 1.25:1, 46% of the free area | 235.008 x 187.920 um, 46.4% | met at placement (`make check`, 36 of 36) |
| scan chains | 8, within 10% | 2,091 to 2,092 flops | met; shift, capture and shift out pass on the final database (`scripts/scan_shift.sh`) |
| control outputs after reset, four-state | no X | none | met on the final netlist (`scripts/reset_xcheck.sh --netlist`) |
| SLVT share of cells | at most 25% | 11.49% (global route) | met (`scripts/vt_share.py`) |
| clock skew at SS, RAM pins included | at most 40 ps | 43.0 ps (flops alone 33.8 ps) | open: RAM pins up to 9 ps early (run `cts-3`, placement parasitics) |
| clock insertion at SS | at most 350 ps | 328.7 ps | met (run `cts-3`, placement parasitics) |
| setup, `func` | 0 ps | SS -123.2 ps (2,519 endpoints, TNS -63.2 ns), TT +95.1 ps, FF +140.0 ps | open: pending row `slack` |
| hold, `func` | 0 ps | SS +5.6 ps, TT +6.3 ps, FF +2.3 ps | met (`slack`) |
| setup and hold, `shift` | 0 ps | setup +532 ps at SS, hold +5.6 / +6.3 / +2.3 ps | met (`slack`) |
| clock pin slew at TT | at most 60 ps | 93.2 ps, 598 of 16,732 pins over | open: pending row `clocks`; clone groups need a diameter bound |
| slew, capacitance | Liberty and SDC limits | 41 pins over at SS, all on one tie net | open: pending row `electrical`; eco stage written |
| global route overflow | none | 0, 25% of capacity | met (run `groute-2`) |
| detailed route, DRC, LVS | clean | 0 router violations; `drc` 3 of 3, `lvs` 7 of 7 | met |
| placement, macros, grid, power, parasitics, corners, sdc, constrained, exceptions | pass | pass | met |

## Use

Required tools: the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `make ci` (it runs `.ci/run`): model tests, the
four-state reset check, the floorplan checker on a bad input, sign-off's
lock, design, bench and mutant checks on the RTL, the flow through placement
with its own checks, and sign-off's early constraint and tap checks on the
placed database.

| command | does |
|---|---|
| `make model` | model tests and the step schedule |
| `make bench` | sign-off design and bench checks on the RTL |
| `make place` | synthesis, floorplan, scan swap, power grid, placement |
| `make early` | sign-off's early checks on the placed database |
| `make check` | floorplan and scan targets on the placed database |
| `make outline` | the frozen outline's computation from the placed database |
| `make cts groute route finish views` | clock tree, global route, detailed route, fill and GDS, hand-off views |
| `make clock_report` | clock skew and insertion at SS on the built tree |
| `make signoff` | every stage, the sign-off run and the project's own checks |

`build/` holds every result and may be a link to a cache folder. Stages are
keyed on the content of their inputs.

CI takes about 41 minutes from a clean clone (measured on commit `882d2a2`),
against an aim of 20: synthesis of the 111,000-cell design takes about 10
minutes and timing-driven global placement about 15, and the sign-off
function checks run beside them. `make signoff` runs every stage to GDS, the
views, the whole sign-off run and the project's own checks (scan shift
through every chain, four-state reset check on the final netlist, SLVT
share, clock skew and insertion). On eight to fourteen threads the clock
tree with its repair takes about 35 minutes, global routing 15 and detailed
routing over an hour, in up to 43 GB.

Open items that are not in the table:

- The per-corner clock latency that the chip tree must allow for
  (integration notes) waits for the routed tree.
- The spare-bank write rule for fewer than eight lanes rests on reasoning
  and the bank's simulation assertion, since no bench run provokes a write
  collision.
- Two mutants survive the bench, and neither can show at a port: lane 0's
  issue_place bit 6 stuck at 1 (lane 0 has a group at every one of the 11
  positions at six lanes), and lane 3's capture of the neighbor-2-absent
  flag stuck at 0 (EXPAND cancels the product of an absent neighbor by its
  own index compare, so the wrong A never leaves the lane). Both rest on
  reasoning from the specification and the schedule.
- The `crossbank` run took the place of `badpkt` with stalls, since the
  bench allows twelve runs; `badpkt` still runs with gaps.
- Place-3's WNS of -37.9 ps could not be reproduced with the tools on this
  machine (the same RTL now places at -168.2 ps, `runs/place_4_5.rst`).
- 42 clock gate clones drive flop groups too spread out for any size to keep
  their sink slew under 60 ps at SS; they keep the tree builder's size. The
  clone groups are split by count, not by diameter.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, reset and scan benches, macro models |
| `model/` | bit-exact Python model, schedule, vector generator, tests |
| `tests/cases/` | vectors written by `model/gen_cases.py`, checker inputs |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, report excerpts |
