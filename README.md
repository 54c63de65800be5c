# Pilaster-ICU

Pilaster-ICU is the integration and constraint unit of a molecular dynamics
accelerator. For a home box of up to 256 atoms and 256 bond constraints it
takes one force packet per atom and step, applies a velocity Verlet kick and
drift, solves the constraints by P-LINCS on six solver lanes (a fourth-order
expansion over up to three neighbors per constraint, then a rotation
correction), corrects positions and velocities, and streams the corrected
positions out. It is one flat ASAP7 hard macro at 1.125 GHz (889 ps) with
nine SRAM macros: eight constraint banks and one atom RAM.

![placed layout](runs/placed.png)

The picture shows the placed design of run `place-3` (cells coloured by
unit: atom update unit red, step sequencer green, crossbar black, lanes in
their own colours, gates that lost their unit name in flat synthesis grey).

## Status

Figures are from the RTL of commit `b4cf038` (run `place-3` and the bench) unless a row says otherwise. Nothing is
signed off: the design has not yet been routed, so sign-off has run only its
function checks and its early constraint checks.

| target | limit | measured | state |
|---|---|---|---|
| bench, all twelve runs, bit-exact against the model | pass | pass | met (sign-off `bench`) |
| coverage, lines and branches | 90% | pass | met (sign-off `coverage`) |
| mutants | 26 of 30, 14 of 20 control | pass, 3 survivors | met (sign-off `mutants`); survivors listed below |
| step cycles, workload run | 6,144 for eight lanes; 6,608 restated for six | 6,534 | pending row: the locked figure is the eight-lane limit |
| cells at synthesis | about 52,000 | 113,389 (six lanes) | open: more than twice the estimate, see `runs/synth_lanes.rst` |
| setup WNS, `func`, SS, placed, before the tree | -45 ps (placement gate) | -37.9 ps, TNS -0.72 ns | met at placement; sign-off slack needs the routed design |
| clock period | 889 ps | 889 ps | constraints |
| utilization of the free area | 46% | 46.0% | met; outline not frozen |
| SLVT share of cells | at most 25% | 7.5% | met at placement |
| scan chains | 8, within 10% | 2,090 to 2,091 flops | met at placement |
| clock skew, insertion at SS | 40 ps, 350 ps | 234 ps, 418 ps (run `cts-1`, placement parasitics) | open: see `runs/cts_1.rst` |
| routing, DRC, LVS, IR drop, hold at FF, power | sign-off | not run | open: the back-end stages are written but have not completed on this design |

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
| `make cts route finish views` | back-end stages (written, not yet completed on this design) |
| `make signoff` | every stage, the sign-off run and the project's own checks |

`build/` holds every result and may be a link to a cache folder. Stages are
keyed on the content of their inputs.

CI takes about 41 minutes from a clean clone (measured on commit `882d2a2`),
against an aim of 20: synthesis of the 113,000-cell design takes about 10
minutes and timing-driven global placement about 15, and the sign-off
function checks run beside them. `make signoff` runs every stage to GDS, the
views, the whole sign-off run and the project's own checks (scan shift
through every chain, four-state reset check on the final netlist, SLVT
share, clock skew and insertion); it has not yet completed, and its first
failure is the next work.

Open items that are not in the table: the per-corner clock latency that the
chip tree must allow for (integration notes) waits for the routed tree; the
spare-bank write rule for fewer than eight lanes rests on reasoning and the
bank's simulation assertion, since no bench run provokes a write collision;
the atom multiplier's rounding tie is never reached by the bench (it was
checked by a two-million-vector comparison outside the bench). Three mutants
survive the bench (sign-off run on commit `1a23953`): the crossbar's bank
select bit 2 of lane 5 stuck at 1, which no run shows because lane 5 never
reads a neighbor in banks 0 to 3; lane 0's position-6 active bit stuck at 1,
which lane 0 cannot show because it has a group at every position; and
lane 3's class-tag capture bit 2 stuck at 0. The first and third need a
better test (a cross-bank neighbor read by lane 5, a class capture that
matters in lane 3); that is the next bench work.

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
