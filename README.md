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

The picture shows the routed design of run `finish-5` (cells coloured by
unit: atom update unit red, step sequencer green, crossbar black, lanes in
their own colours, gates that lost their unit name in flat synthesis grey).

## RTL freeze

The RTL was frozen at commit `87274d4` (the atom unit's negation moved into
the multiplier's Booth digits, after run `place-3`). Later RTL changes need a
reason from a report, a review or a failing test. One change followed, at
commit `7dd54d8`, for the setup misses of sign-off run `signoff-3`
(`runs/signoff_3_setup.rst`) and its failed `rtl` check: register copies of
the atom unit's stage-2 controls, its tie flag and read data and of the
lanes' pass start, the atom unit's stage 2 in a module of its own for each
coordinate, and packed register arrays (`runs/setup_closure.rst`,
`runs/rtl_check.rst`). Schedule, pipeline depth and the bench's step count
(6,534 cycles) are unchanged. The outline was fixed at the freeze from the
placed cell area of that RTL (run `place-4`, 16,659 um2 of cells and taps):
a die of 235.008 x 187.920 um, 44,162.7 um2, width to height 1.2506, with a
core of 230.688 x 183.600 um at 46% of the free area
(`scripts/frozen_outline.py`, `make outline`; `flow/stages.mk` holds it).
The die area is a locked goal (at most 44,163 um2).

## Status

Nothing is signed off. A full run of RTL `7dd54d8` with the flow of commit
`4796490` is in progress and has reached the eco stage; its sign-off run
(`signoff-4`) has not yet run. Its figures so far, at SS with 5% derates and
27 ps of setup uncertainty:

| run | stage | setup WNS / TNS | hold SS / FF | other |
|---|---|---|---|---|
| `synth-11` | synthesis | +94.8 ps, no wires | | 114,088 cells, 19,738 um2 |
| `place-9` | placement with setup repair | -7.2 ps / -0.15 ns | | 45.8% of the free area; -92.3 ps before the repair (`place-8`) |
| `cts-7` | clock tree and repair | -12.2 ps / -0.06 ns | +32.6 / +9.8 ps | skew 26.8 ps, insertion 323.3 ps, clock pin slew at TT 43.6 ps (placement parasitics) |
| `groute-4` | global route, hold repair to 18 ps | -55.0 ps / -16.7 ns | +44.2 / +16.2 ps | overflow 0, 25.3% of capacity |
| `route-3` | detailed route, extracted | -45.2 ps / -4.98 ns | +23.3 / +5.2 ps | 0 router violations, 108 slew misses at SS |
| `eco-5` | repair on the routed database | +0.0 ps by the repair's estimate | | 224 cells changed, 729 nets routed again |

`rtl` and `equiv` of sign-off pass on the placed netlist of the new RTL
(`runs/rtl_check.rst`). The table below gives the last whole sign-off run,
`signoff-3`, on the frozen RTL.

The figures of that table are from the frozen RTL (commit `87274d4`), runs
`place-6` (frozen outline), `cts-4`, `groute-3`, `route-2`, `finish-4` and the
whole recorded sign-off run `signoff-3` on that GDS (`runs/signoff_3.rst`,
`runs/signoff.csv`; flow of commit `9ae9278`). The verdict of `signoff-3` is
`SIGNOFF FAIL`, since hold at FF failed on four RAM inputs that were not yet
on the pending list. With them listed, every failing check was on
signoff/pending: `slack` (setup at SS, hold at FF), `electrical` (slew on the
scan enable), `rtl` (register pairing), `clocks` (clock pin slew at TT on 9
pins) and `goals` (step cycles, since then within the new locked limit of
6,608).

| target | limit | measured | state |
|---|---|---|---|
| bench, twelve runs, bit-exact against the model | pass | 15 of 15 items | met (`bench`) |
| bench on the synthesized and final netlists | pass | 24 of 24 | met (`gatesim`) |
| coverage, lines and branches | 90% | 98.98% lines, 98.69% branches | met (`coverage`, in CI) |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | met (`mutants`); two survivors, both unobservable (below) |
| equivalence, final against synthesized | proved | 6 of 6 | met (`equiv`, gate clones proved as enables) |
| final netlist against the RTL | proved | 3,570 registers unequal, 431 unpaired | open: pending row `rtl` (synthesis turns the product and lane register arrays into memories) |
| structure, crossings | pass | pass | met |
| step cycles, workload run | 6,144 for eight lanes; 6,608 restated for six | 6,534 | pending row: the locked figure is the eight-lane limit |
| cells at synthesis | about 52,000 | 111,218 (six lanes) | open: more than twice the estimate, see `runs/synth_lanes.rst`; `size` passes (at most 1.5 times 104,000) |
| outline | 1.25:1, 46% of the free area | 235.008 x 187.920 um, 46.4% | met at placement (`make check`, 36 of 36, run `place-6`) |
| scan chains | 8, within 10% | 2,091 to 2,092 flops | met; shift, capture and shift out pass on the final database (`scripts/scan_shift.sh`) |
| control outputs after reset, four-state | no X | none | met on the final netlist (`scripts/reset_xcheck.sh --netlist`) |
| SLVT share of cells | at most 25% | 11.54% | met on the final database (`scripts/vt_share.py`) |
| clock skew at SS, RAM pins included | at most 40 ps | 39.7 ps | met (run `cts-4`, placement parasitics) |
| clock insertion at SS | at most 350 ps | 323.9 ps | met (run `cts-4`, placement parasitics) |
| setup, `func` | 0 ps | SS -116.4 ps (2,604 endpoints, TNS -68.6 ns), TT and FF met | open: pending row `slack` |
| hold, `func` and `shift` | 0 ps | FF -2.3 ps at 4 RAM inputs, SS and TT met | open: pending rows `slack` (margin at global route too small) |
| setup, `shift` | 0 ps | met at every corner | met (`slack`) |
| clock pin slew at TT | at most 60 ps | 65.9 ps, 9 of 16,732 pins over | open: pending row `clocks` (598 pins in `signoff-2`) |
| slew, capacitance | Liberty and SDC limits | 166 pins over at SS, all on the scan enable's clock gate pins | open: pending row `electrical`; the tie net of `signoff-2` is gone |
| global route overflow | none | 0, 25.1% of capacity | met (run `groute-3`) |
| detailed route, DRC, LVS | clean | 0 router violations; `routing`, `drc`, `lvs` pass | met |
| placement, macros, grid, power, ir, parasitics, corners, sdc, constrained, exceptions | pass | pass | met |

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
| `make cts groute route eco finish views` | clock tree, global route, detailed route, repair on the routed database, fill and GDS, hand-off views |
| `make clock_report` | clock skew and insertion at SS on the routed tree with extracted parasitics |
| `make signoff` | every stage, the sign-off run and the project's own checks |

`build/` holds every result and may be a link to a cache folder. Stages are
keyed on the content of their inputs.

CI took 1,353 s (about 23 minutes) on commit `5ca5cf9`, against an aim of
20: synthesis of the 111,000-cell design takes about 7 minutes and
timing-driven global placement about 15, and the sign-off function checks
run beside them. `make signoff` runs every stage to GDS, the
views, the whole sign-off run and the project's own checks (scan shift
through every chain, four-state reset check on the final netlist, SLVT
share, clock skew and insertion). On eight to fourteen threads the clock
tree with its repair takes about 40 minutes, global routing 15 and detailed
routing about an hour, in up to 43 GB.

Open items that are not in the table:

- The per-corner clock latency that the chip tree must allow for
  (integration notes) is not yet written from the routed tree.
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
- Synthesis maps the atom unit's stage-2 slices and the register copies on
  their own and the rest of the design flat (`flow/synth.tcl`). ABC relaxes
  every cone of a module up to the depth of its deepest one, so the cells it
  picks are sized for no wire and the placement stage repairs setup
  (`runs/setup_closure.rst`).
- Clock skew on the routed design with extracted parasitics, as
  `make clock_report` now measures it, was 52.7 ps on the tree of `cts-4`
  (route-2), against 39.7 ps estimated at placement: small clone groups
  arrive early and heavy ones late once routed. The tree of `cts-7` is not
  yet measured routed (`runs/scan_enable_clock.rst`).
- The Liberty models of the hand-off views carry no derate on input arcs and
  give only the late clock-to-output, so a top-level timer would be
  optimistic at every input and for hold at every output
  (`scripts/check_views.sh`, `runs/views_check.rst`, views of `finish-4`).
- The mutant run on the new RTL left one survivor (lane 0's issue_place bit
  6 stuck at 1, above).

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
