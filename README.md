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

The picture shows the routed design of sign-off run `signoff-7`, byte for
byte the same as that of runs `finish-6` and `signoff-6` (cells coloured by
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

The block is signed off: sign-off run `signoff-7` ended `SIGNOFF PASS`
with 28 checks passed and none pending (record `runs/signoff_7.rst`,
figures in `runs/signoff.csv`). It is one `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` from a clean checkout of commit
`1be553c` (RTL `7dd54d8`), and the project's own checks all passed with it
(`SIGN-OFF TARGET: sign-off run and own checks passed`). A sign-off run at
the release bars on the same build, `release-7` (`signoff run --release`,
which leaves nothing open and compares the figures with `runs/signoff.csv`),
also ended `SIGNOFF PASS`, with 29 checks. That commit adds
the threshold ECO stage, `vt_eco`, which closed the last open class, setup
at SS (-16.8 ps in `signoff-6`, +3.0 ps now), and raised hold at FF from
+2.2 to +6.0 ps, without moving a cell or a wire (`runs/vt_eco_7.rst`).

The run reused the build of the release run `signoff-6`, which had built
every stage into an empty folder from commit `29d8a39`: the stages from
synthesis to the eco stage have the same content keys at `1be553c`, so
they were taken over, and the run built `vt_eco`, finish, the views, the
whole sign-off run and the own checks in 100 minutes. No single run has yet
built `1be553c` from an empty folder; that takes about 6 hours 15 minutes.
The tag `v1.0` marks the earlier release (`signoff-6`, `SIGNOFF OPEN` with
setup at SS pending), and `v1.1` the commit that carries this record, which
differs from `1be553c` in records, documents and the CI scripts only, and
whose stage keys equal the stamps of `signoff-7`.

| target | limit | measured (`signoff-7` unless named) | state |
|---|---|---|---|
| bench, twelve runs, bit-exact against the model | pass | 15 of 15 items | met (`bench`) |
| bench on the synthesized and final netlists | pass | 24 of 24 | met (`gatesim`) |
| coverage, lines and branches | 90% | 3 of 3 items | met (`coverage`, in CI) |
| mutants | 26 of 30, 14 of 20 control | 2 of 2 items, one survivor | met (`mutants`); survivor below |
| equivalence, final against synthesized | proved | 6 of 6 | met (`equiv`) |
| final netlist against the RTL | proved | all 7 items; 17 of 53,905 points on random cycles | met (`rtl`), since the register arrays are packed (`runs/rtl_check.rst`) |
| structure, crossings | pass | pass | met |
| step cycles, workload run | at most 6,608 | 6,534 | met (`goals`) |
| die area | at most 44,163 um2 | 44,162.7 um2 | met (`goals`) |
| cells at synthesis | about 52,000 | 114,079 (six lanes) | open: more than twice the estimate, see `runs/synth_lanes.rst`; `size` passes |
| outline | 1.25:1, 46% of the free area | 235.008 x 187.920 um, 45.8% | met at placement (`make check`, run `place-9`) |
| scan chains | 8, within 10% | 2,126 to 2,127 flops | met; shift through every chain passes on the final database (`scripts/scan_shift.sh`) |
| control outputs after reset, four-state | no X | none, 90 edges checked | met on the final netlist (`scripts/reset_xcheck.sh --netlist`) |
| SLVT share of cells | at most 25% | 18.10% | met on the final database (`scripts/vt_share.py`) |
| clock skew at SS, RAM pins included | at most 40 ps | 35.9 ps routed and extracted (46.7 ps in `finish-5`) | met (`make clock_report`), after the eco stage's trim (`runs/eco_6.rst`) |
| clock insertion at SS | at most 350 ps | 322.0 ps routed and extracted | met (`make clock_report`) |
| setup, `func` | 0 ps | SS +3.0 ps (`force_data[5]` into `u_seq.head_data[5]`); TT +85.7, FF +129.3 ps | met (`slack`) after the threshold ECO (`runs/vt_eco_7.rst`); -16.8 ps in `signoff-6` |
| hold, `func` and `shift` | 0 ps | SS +13.7, TT +9.0, FF +6.0 ps | met (`slack`); the threshold ECO keeps 6 ps at FF for chip-level timing |
| setup, `shift` | 0 ps | SS +529.3 ps | met (`slack`) |
| clock pin slew at TT | at most 60 ps | 57.6 ps, 0 of 17,012 pins over | met (`clocks`) |
| slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 0.280 ns at SS | met (`electrical`) |
| global route overflow | none | 0, 25.3% of capacity | met (run `groute-4`); the eco stage's incremental global route ended congested and was routed clean |
| detailed route, DRC, LVS | clean | 0 router violations; `drc`, `lvs` pass | met |
| port registers against the mean clock arrival | within 5% of the period | 16.4 ps at SS; mean arrival 273.1 ps at SS and 184.8 ps at FF | met (`clocks`; `make port_insertion`, `doc/integration.rst`) |
| hand-off views read back | pass | 158 checks, every timing arc within 5 ps | met (`scripts/check_views.sh`) |
| IR drop, power of the workload run | 3% per rail | VDD 1.61%, VSS 1.50%; 112.7 mW at TT | met (`ir`, `power`); estimates, since the SRAM views are typical only |
| placement, macros, grid, power, ir, parasitics, corners, sdc, constrained, exceptions | pass | pass | met |

Setup at SS closed at the fourth attempt. Signoff-3 missed by 116.4 ps at
2,604 endpoints (`runs/signoff_3_setup.rst`). Register copies mapped apart
with a setup repair at placement gave -43.0 ps (signoff-4,
`runs/setup_closure.rst`), a repair on the routed database -43.0 ps (eco-5,
`runs/hold_repair.rst`), and that repair on global-route estimates with the
scan flops sizable -16.8 ps at 14 endpoints (signoff-5 and the release run
signoff-6, `runs/eco_6.rst`): its estimates were still about 22 ps
optimistic on the nets it routed again. The threshold ECO then gave the
cells on the paths below 5 ps at SS their SLVT twins, which differ only in
the implant layer, so the eco stage's routing and extraction stay valid
(signoff-7, +3.0 ps, `runs/vt_eco_7.rst`).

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
| `make cts groute route eco vt_eco finish views` | clock tree, global route, detailed route, repair on the routed database, threshold swaps on the routed database, fill and GDS, hand-off views |
| `make clock_report` | clock skew and insertion at SS on the routed tree with extracted parasitics |
| `make port_insertion` | clock arrival at the port registers at SS and FF, for the integration notes |
| `scripts/check_views.sh VIEWS GDS` | reads every hand-off view back and compares the timing models with the block |
| `make signoff` | every stage, the sign-off run and the project's own checks |

`build/` holds every result and may be a link to a cache folder. Stages are
keyed on the content of their inputs.

CI took 1,061 s (18 minutes) on commit `535aecc`, alone on the machine: its
short steps run beside synthesis, and the checks on the placed database
beside sign-off's early checks. Before that change it took 1,345 s on commit
`1be553c` and 1,795 s on commit `8fe43f0`. The flow through placement sets
that time: synthesis of the 114,000-cell design takes about 4 minutes and
the floorplan, scan swap, power grid and timing-driven placement about 12,
and the sign-off function checks run beside them. `make signoff` runs every
stage to GDS, the views, the whole sign-off run and the project's own checks
(clock skew and insertion on the routed design, floorplan and scan targets,
scan shift through every chain, four-state reset check on the final netlist,
SLVT share, the read-back of the views and the clock arrival at the port
registers), and fails if any of them fails. Into an empty build folder it
took 6 hours in the release run `signoff-6`: on eight threads synthesis 5
minutes, placement 13, the clock tree 23, global routing with its hold
repair 37, detailed routing 1 hour 43 minutes and the eco stage 1 hour 26
minutes in up to 40 GB, finish and views 24 minutes; then the sign-off run
48 minutes on twelve cores and the own checks 18 minutes. The threshold ECO
stage, added since, takes 12 minutes (`signoff-7`).

Open items that are not in the table:

- `signoff-7` reused the stages up to eco from the build of `signoff-6` by
  their content keys. A `make signoff` of `1be553c` (or `v1.1`) into an
  empty build folder has not been run; it takes about 6 hours 15 minutes.
- Flat timing of a chip with 32 copies of the block was not run. The block
  keeps +6.0 ps of hold at FF for it, and its setup at SS has +3.0 ps.
- The spare-bank write rule for fewer than eight lanes rests on reasoning
  and the bank's simulation assertion, since no bench run provokes a write
  collision.
- Two mutants rest on reasoning, since neither can show at a port. The
  mutant check on RTL `7dd54d8` with fifteen bench runs (one `reset_pass`
  and two `meet` runs among them) caught 29 of 30 and 20
  of 20 control mutants, with one more of each proved equivalent, and left
  lane 0's issue_place bit 6 stuck at 1. At six lanes lane 0 has a group at
  every one of the 11 positions (eight of its own and spare groups 0, 6 and
  12 at positions 0, 6 and 1), and the issue position stays below 11 while a
  slot pass issues, so the bit is 1 wherever it is read and no input can
  change that. The same fault forced into lane 4, which has no group at
  positions 9 and 10, also passed every run in a scratch copy of the RTL.
  The lane then issues ops for constraints 0 to 3 of bank 0, but its read
  side makes no request for them and bank 0 takes writes from lane 0 only.
  Lane 3's capture of the neighbor-2-absent flag stuck at 0 is not in the
  present draw. Forced in a scratch copy, it passed every run while COUPLE
  wrote a nonzero A_2 into word 1 of the eight O-H bonds of bank 3 in the
  workload run, which have no third neighbor. EXPAND cancels that product by
  its own compare of the neighbor index with the constraint's index, and
  nothing else reads A_2. A port would show it only if the neighbor-2 field
  differed between COUPLE and EXPAND of one step, which configuration
  packets cannot cause because a step drops them, or if the banks could be
  read back, which the interface does not allow. The `reset_pass` run and
  the `meet` run with gaps and stalls took the places of the second
  `reset_kick` and `partial` runs among the bench's twelve. Those two and a
  second `meet` seed run as extra bench runs, which count for mutants and
  coverage but not for the bench check.
- The `crossbank` run took the place of `badpkt` with stalls, since the
  bench allows twelve runs; `badpkt` still runs with gaps.
- Place-3's WNS of -37.9 ps could not be reproduced with the tools on this
  machine (the same RTL now places at -168.2 ps, `runs/place_4_5.rst`).
- Synthesis maps the atom unit's stage-2 slices and the register copies on
  their own and the rest of the design flat (`flow/synth.tcl`). ABC relaxes
  every cone of a module up to the depth of its deepest one, so the cells it
  picks are sized for no wire and the placement stage repairs setup
  (`runs/setup_closure.rst`).
- The eco stage's route session stops once with DRT-1231 on
  `g_lane[4].u_lane.class_tag_q[20]/SE`, a pin that the ECO does not touch
  (runs `eco-5`, `eco-6` and the release run), and the retry costs about 12
  minutes. Its
  setup repair reads the nets it touches on global-route estimates, which
  were still 22 ps optimistic on the worst path of eco-6
  (`runs/eco_6.rst`); the threshold ECO after it makes up the difference.
- The threshold ECO judges its swaps in the flow's timer, on the eco
  stage's extraction, with a 5 ps setup margin. Sign-off read the
  force-port inputs about 2 ps worse than the flow (its worst setup path,
  +3.0 ps, is one of them), and the stage does not load TT
  (`runs/vt_eco_7.rst`).
- `flow/vt_eco.tcl` repeats one swap loop for its setup and its hold pass,
  and its `test_inputs_free` procedure repeats that of `flow/eco.tcl`
  (`duplicates`). Merging them changes the stages' content keys, so it waits
  for the next full run.
- A second ECO round on a routed ECO database stops in `repair_design`
  (RSZ-0074, a net whose global route misses one of its pins), so the stage
  runs one round.
- The hand-off timing models are measured by the project's own script
  (`flow/block_model.tcl`), one late and one early file per corner, and
  carry no `shift` mode and no `rst_n` maximum delay
  (`runs/views_check.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, reset and scan benches, macro models |
| `model/` | bit-exact Python model, schedule, vector generator, tests |
| `tests/cases/` | vectors written by `model/gen_cases.py`, checker inputs |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `signoff/` | sign-off configuration and locked limits (no pending row is left) |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, report excerpts |
