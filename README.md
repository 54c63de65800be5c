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

The picture shows the routed design of the release run `signoff-6`, the
same as that of run `finish-6` (cells coloured by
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

Nothing is signed off. The release run, `signoff-6`, is one `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` from a clean checkout of commit
`29d8a39` (RTL `7dd54d8`) into an empty build folder: every stage from
synthesis to GDS, the hand-off views, the whole sign-off run and the
project's own checks (record `runs/signoff_6.rst`, figures in
`runs/signoff.csv`). Its verdict is `SIGNOFF OPEN`: 27 checks pass, and
`slack` is open on its one pending row, setup at SS, which misses by 16.8 ps
at 14 endpoints (TNS -58.7 ps) after three attempts (`runs/eco_6.rst`). The
project's own checks all pass, and the make target ended with `SIGN-OFF
TARGET: sign-off run and own checks passed` (an open verdict exits 0). The
whole run took 6 hours. The build reproduced run `finish-6` stage by
stage (the same figures at every stage and the same layout picture, byte for
byte), and sign-off read the same figures as `signoff-5`. The commit tagged
`v1.0` differs from `29d8a39` in records and documents only.

| target | limit | measured (`signoff-6`, the release run, unless named) | state |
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
| SLVT share of cells | at most 25% | 17.95% | met on the final database (`scripts/vt_share.py`) |
| clock skew at SS, RAM pins included | at most 40 ps | 35.9 ps routed and extracted (46.7 ps in `finish-5`) | met (`make clock_report`), after the eco stage's trim (`runs/eco_6.rst`) |
| clock insertion at SS | at most 350 ps | 322.0 ps routed and extracted | met (`make clock_report`) |
| setup, `func` | 0 ps | SS -16.8 ps (14 of 36,149 endpoints, TNS -58.7 ps); TT +80.8, FF +127.5 ps | open after three attempts: pending row `slack` (`runs/eco_6.rst`) |
| hold, `func` and `shift` | 0 ps | SS +7.1, TT +5.9, FF +2.2 ps | met (`slack`) |
| setup, `shift` | 0 ps | SS +529.3 ps | met (`slack`) |
| clock pin slew at TT | at most 60 ps | 57.6 ps, 0 of 17,012 pins over | met (`clocks`) |
| slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 0.280 ns at SS | met (`electrical`) |
| global route overflow | none | 0, 25.3% of capacity | met (run `groute-4`); the eco stage's incremental global route ended congested and was routed clean |
| detailed route, DRC, LVS | clean | 0 router violations; `drc`, `lvs` pass | met |
| port registers against the mean clock arrival | within 5% of the period | 16.4 ps at SS; mean arrival 273.1 ps at SS and 184.8 ps at FF | met (`clocks`; `make port_insertion`, `doc/integration.rst`) |
| hand-off views read back | pass | 158 checks, every timing arc within 5 ps | met (`scripts/check_views.sh`) |
| IR drop, power of the workload run | 3% per rail | VDD 1.61%, VSS 1.50%; 112.7 mW at TT | met (`ir`, `power`); estimates, since the SRAM views are typical only |
| placement, macros, grid, power, ir, parasitics, corners, sdc, constrained, exceptions | pass | pass | met |

The setup misses of `signoff-6` (the same as in `signoff-5`): seven
`u_atom.scat_vectors` bits from
`g_lane[5].u_lane.scat_req` (worst -16.8 ps, through a net that the eco stage
routed again), `u_seq.skid_data[37]` from `force_data[37]` (-8.6 ps) and a
few lane-4 clock gate enables and scatter bits. The eco stage's repair read
every endpoint at +5.0 ps or better on its global-route estimates for the
nets it touched (`runs/eco_6.rst`). The three attempts: register copies
mapped apart with a setup repair at placement (signoff-4, -43.0 ps,
`runs/setup_closure.rst`), a repair on the routed database (eco-5, -43.0 ps,
`runs/hold_repair.rst`), and that repair on global-route estimates with the
scan flops sizable (signoff-5, -16.8 ps). Signoff-3 missed by 116.4 ps at
2,604 endpoints (`runs/signoff_3_setup.rst`).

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
| `make port_insertion` | clock arrival at the port registers at SS and FF, for the integration notes |
| `scripts/check_views.sh VIEWS GDS` | reads every hand-off view back and compares the timing models with the block |
| `make signoff` | every stage, the sign-off run and the project's own checks |

`build/` holds every result and may be a link to a cache folder. Stages are
keyed on the content of their inputs.

CI took 1,683 s (28 minutes, against an aim of about 20) on commit
`29d8a39`, with the clock-tree stage of another build on the same machine
beside it, and 1,605 s on commit `67b732f` alone; the flow through placement
sets that time. Synthesis of the 114,000-cell
design takes about 7 minutes and timing-driven global placement about 15,
and the sign-off function checks run beside them. `make signoff` runs every
stage to GDS, the views, the whole sign-off run and the project's own checks
(clock skew and insertion on the routed design, floorplan and scan targets,
scan shift through every chain, four-state reset check on the final netlist,
SLVT share, the read-back of the views and the clock arrival at the port
registers), and fails if any of them fails. From a clean checkout it took
6 hours in the release run `signoff-6`: on eight threads synthesis 5
minutes, placement 13, the clock tree 23, global routing with its hold
repair 37, detailed routing 1 hour 43 minutes and the eco stage 1 hour 26
minutes in up to 40 GB, finish and views 24 minutes; then the sign-off run
48 minutes on twelve cores and the own checks 18 minutes.

Open items that are not in the table:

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
  (`runs/eco_6.rst`).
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
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, report excerpts |
