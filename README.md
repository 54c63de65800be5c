# Pilaster-ICU

Pilaster-ICU is the integration and constraint unit of a molecular dynamics
accelerator. For a home box of up to 256 atoms and 256 bond constraints it
takes one force packet per atom and step, applies a velocity Verlet kick and
drift, solves the constraints by P-LINCS on six solver lanes (a fourth-order
expansion over up to three neighbors per constraint, then a rotation
correction), corrects positions and velocities, and streams the corrected
positions out. It is one flat ASAP7 hard macro at 1.125 GHz (889 ps) with
nine SRAM macros: eight constraint banks and one atom RAM. Release 1.2
(commit `9ebe243`, run `release-12`), a leakage ECO on release 1.1, is the
last signed-off release. The RTL at this commit mends a fault of both
releases, two lanes writing one spare bank in one cycle. Its layout (run
`layout-17`) is not signed off: sign-off run `signoff-17b` ended `SIGNOFF
OPEN`, with every check passed except the step-cycle goal, which is missed
on a workload whose corrections do not merge and stands in `tb/pending`.

![routed layout](runs/routed.png)

The picture shows the routed design of run `layout-17` (RTL `dfe3b26`),
cells coloured by unit: atom update unit red, step sequencer green, crossbar
black, lanes in their own colours, gates that lost their unit name in flat
synthesis grey.

## RTL freeze

The RTL was frozen at commit `87274d4` (the atom unit's negation moved into
the multiplier's Booth digits, after run `place-3`). Later RTL changes need a
reason from a report, a review or a failing test. Two changes followed. At
commit `7dd54d8`, for the setup misses of sign-off run `signoff-3`
(`runs/signoff_3_setup.rst`) and its failed `rtl` check: register copies of
the atom unit's stage-2 controls, its tie flag and read data and of the
lanes' pass start, the atom unit's stage 2 in a module of its own for each
coordinate, and packed register arrays (`runs/setup_closure.rst`,
`runs/rtl_check.rst`). At commit `dfe3b26`, for the failing bench case of
two lanes writing spare bank 7 in one cycle: a closing round after the last
round of RHS and ROT, which the last round's spare-bank writes wait for
(`runs/spare_write_1.rst`). Neither changed the step count. The outline was
fixed at the freeze from the placed cell area of the RTL of `7dd54d8` (run
`place-4`, 16,659 um2 of cells and taps): a die of 235.008 x 187.920 um,
44,162.7 um2, width to height 1.2506, with a core of 230.688 x 183.600 um at
46% of the free area (`scripts/frozen_outline.py`, `make outline`;
`flow/stages.mk` holds it). The die area is a locked goal (at most
44,163 um2).

## Releases and status

`signoff/pilaster_icu.toml` signs off the block that the flow's stages
(`flow/`) build from the RTL, and `make signoff` builds and signs off the
RTL of its own commit. The flow's `leakage` stage now does what release
1.2's leakage ECO did, on every layout. The ECO itself (`eco/`, `eco/eco.mk`
and its configuration `signoff/pilaster_icu_eco.toml`) reads the final
database of release 1.1 and is outside the build and CI: it runs at commit
`9ebe243`, where `make signoff` rebuilds release 1.2 with it.

**This commit** carries RTL `dfe3b26`. At six lanes with N_C = 233, two
lanes wrote spare bank 7 in one cycle in releases 1.1 and 1.2, and the
step's positions were wrong. The bench's `partial` run now provokes that
case, and a sweep at 6, 7 and 8 lanes finds no other (run `sweep-1`). The
workload run uses a box whose corrections do not merge, the slowest
placement the host may choose, and measures 7,022 cycles a step at six lanes
against the limit of 6,608 (run `step-1`, `runs/step_cycles_1.rst`). The
released RTL takes the same 7,022 cycles on that box; its 6,534 came from a
box whose corrections merge. The miss stands in `tb/pending`, so this design
can reach `SIGNOFF OPEN` at best.

The layout of this commit is run `layout-17` (`runs/layout_17.rst`):
`make views` at commit `a107af6`, whose flow scripts are those of this
commit, with the stages up to detailed route taken by their keys from run
`layout-16`. Its eco stage splits every clock gate whose flops read over
64 ps of clock pin slew at SS on the routed extraction (five gates). Sign-off
run `signoff-17b` on it ended `SIGNOFF OPEN pilaster_icu (not signed off):
27 passed; open: goals`: every check passed, and the only open item is the
step-cycle goal that `tb/pending` lists. Clock pin slew at TT is 50.7 ps
against 60. The project's own checks all passed on the same build, run by
hand beside sign-off. This layout is not a release.

**Release 1.2** (tag `v1.2`, commit `9ebe243`, run `release-12`) is the
last signed-off release: the leakage ECO on release 1.1, with its own
configuration, `frozen` table and goals (`runs/leakage_eco_1.rst`,
`runs/release_12.rst`). One `make signoff` from a clean checkout ended
`SIGNOFF PASS` on both configurations with every own check passed. It
carries the spare-bank fault, and its step figure came from the
ring-molecule box.

**Release 1.1** (tag `v1.1`, commit `dbc0976`, RTL `7dd54d8`) was signed
off by run `signoff-7` (`runs/signoff_7.rst`) and rebuilt from its commit
alone by runs `rebuild-11` and `rebuild-11q` (`runs/rebuild_11.rst`).

| target | limit | this commit (`signoff-17b`, RTL `dfe3b26`) | release 1.2, leakage ECO (`release-12`, `9ebe243`) | state at this commit |
|---|---|---|---|---|
| bench, twelve runs, bit-exact against the model | pass | 15 of 15 items | 15 of 15 | met (`bench`) |
| bench on the synthesized and final netlists | pass | 24 of 24 | 24 of 24 | met (`gatesim`) |
| coverage, lines and branches | 90% | 99.0%, 98.7% | 99.0%, 98.7% | met (`coverage`, in CI) |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20; one survivor | the same | met (`mutants`); survivor below |
| equivalence, final against synthesized | proved | 6 of 6 | 6 of 6 | met (`equiv`) |
| final netlist against the RTL | proved | all 7 items; no difference in 64 random runs | all 7; 17 of 53,905 | met (`rtl`, `runs/rtl_check.rst`) |
| structure, crossings | pass | pass | pass | met |
| step cycles, workload run | at most 6,608 | 7,022 on a box whose corrections do not merge (run `step-1`) | 6,534 on the ring-molecule box; 7,022 on the present box | missed, pending in `tb/pending` (`goals`) |
| die area | at most 44,163 um2 | 44,162.7 um2 | 44,162.7 um2 | met (`goals`) |
| power at TT, workload run | none | 112.2 mW on the present box | 111.9 mW on the ring-molecule box, leakage 1.288 mW (ECO goals 112.71 and 1.30 mW) | estimates, the SRAM views are typical only |
| cells at synthesis | about 52,000 | 113,371 (six lanes) | 114,079 | open: more than twice the estimate, see `runs/synth_lanes.rst`; `size` passes |
| outline | 1.25:1, 46% of the free area | 235.008 x 187.920 um, 45.7% | 45.8% | met (`make check_floorplan`) |
| scan chains | 8, within 10% | 2,126 to 2,127 flops; shift passes | shift passes | met (`scripts/scan_shift.sh`) |
| control outputs after reset, four-state | no X | none, 90 edges checked | none, 90 edges | met (`scripts/reset_xcheck.sh --netlist`) |
| SLVT share of cells | at most 25% | 4.86% | 5.03% | met (`scripts/vt_share.py`) |
| clock skew at SS, RAM pins included | at most 40 ps | 34.6 ps routed and extracted | 35.9 ps | met (`make clock_report`) |
| clock insertion at SS | at most 350 ps | 322.6 ps | 322.0 ps | met (the same) |
| setup, `func` | 0 ps | SS +4.5 ps (`force_data[83]` into `u_seq.skid_data[83]`); TT +93.8, FF +138.5 ps | SS +3.0 ps; TT +86.0, FF +128.2 ps | met (`slack`) |
| hold, `func` and `shift` | 0 ps | SS +15.0, TT +8.5, FF +3.5 ps | SS +16.8, TT +11.3, FF +6.0 ps | met (`slack`); FF below the 6 ps kept for chip-level timing |
| setup, `shift` | 0 ps | SS +522.7 ps | SS +523.2 ps | met (`slack`) |
| clock pin slew at TT | at most 60 ps | 50.7 ps, 0 of 17,012 pins over | 57.6 ps | met (`clocks`) |
| slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 0.307 ns at SS | 0 pins over; worst slew 0.294 ns at SS | met (`electrical`) |
| detailed route, DRC, LVS | clean | 0 router violations; `routing`, `drc`, `lvs` pass | the same | met |
| port registers against the mean clock arrival | within 5% of the period | 13.7 ps at SS; mean arrival 284.5 ps at SS and 188.1 ps at FF | 16.4 ps; 273.1 and 184.8 ps | met (`clocks`; `make port_insertion`) |
| hand-off views read back | pass | 372 checks, modes `func` and `shift`, `rst_n` bound | 372 checks, the same modes and bound | met (`scripts/check_views.sh`) |
| IR drop | 3% per rail | VDD 1.62%, VSS 1.50% | VDD 1.61%, VSS 1.50% | met (`ir`); estimates |
| placement, macros, grid, power, parasitics, corners, sdc, constrained, exceptions | pass | pass | pass | met |

The vt_eco stage closes setup at SS on the routed database with threshold
swaps (`runs/vt_eco_7.rst`). In layout-17 it took setup at SS from -51.3 ps
after the eco stage to +5.0 ps in the flow's timer (+4.5 ps in sign-off).

## Use

Required tools: the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `make ci` (it runs `.ci/run`): model tests, the
four-state reset check, the floorplan checker on a bad input, sign-off's
lock, design, bench and mutant checks on the RTL, the flow through placement
with its own checks, sign-off's early constraint and tap checks on the
placed database.

| command | does |
|---|---|
| `make model` | model tests and the step schedule |
| `make bench` | sign-off design and bench checks on the RTL |
| `make place` | synthesis, floorplan, scan swap, power grid, placement |
| `make early` | sign-off's early checks on the placed database |
| `make check` | floorplan and scan targets on the placed database |
| `make outline` | the frozen outline's computation from the placed database |
| `make cts groute route eco vt_eco leakage finish views` | clock tree, global route, detailed route, repair on the routed database, threshold swaps for timing, threshold swaps for leakage, fill and GDS, hand-off views |
| `make clock_report` | clock skew and insertion at SS on the routed tree with extracted parasitics |
| `make port_insertion` | clock arrival at the port registers at SS and FF, for the integration notes |
| `scripts/check_views.sh --modes func[,shift] [--rst-bound] VIEWS GDS` | reads every hand-off view back and compares the timing models of each mode with the block |
| `scripts/spare_write_sweep.py` | the bench at 6, 7 and 8 lanes on a pair box for every N_C and on random boxes, counting spare-bank write collisions |
| `make signoff` | every stage, the sign-off run and the own checks |

`build/` holds every result and may be a link to a cache folder. Stages are
keyed on the content of their inputs and the RTL's names relative to the
checkout, so a checkout at another path reuses a build.

`.ci/run` took 974 s (16 minutes) on commit `16c5615` in a clean clone
with an empty `HOME` and an empty build folder, 7 steps passed, beside the
clock tree stage of run `layout-16`, and 858 s on commit `76b1b31` on the
machine of run `layout-14`. It took 962 s on commit `9c0f8ba` on a machine
with faster cores. On a machine of 15 cores at 2.0 GHz it took 2,609 s (43 minutes) on commit `1ba514e`,
over its aim of 20 minutes, and CI's own run on commit `8a8e954` passed in
2,242 s (37 minutes), with the placement stage 18.6 minutes of it (global
placement 15.0, with 20 routability iterations, as long on six threads as
on eight). `make signoff` runs every stage to GDS, the views, the sign-off
run and the project's own checks (clock skew and insertion on the routed
design, floorplan and scan targets, scan shift through every chain,
four-state reset check on the final netlist, SLVT share, the read-back of
the views and the clock arrival at the port registers), and fails if any of
them fails or the verdict is not `SIGNOFF PASS`. In run `layout-14` the
stages took 4 hours 39 minutes into an empty folder on eight threads
(detailed route 75 minutes and the eco stage 119 in up to 40 GB). In run
`layout-16` detailed route took 66 minutes, and in run `layout-17` the eco
stage 118 (three route sessions of about 34 minutes, two of them stopped by
DRT-1231), the vt_eco stage 11, the leakage stage 16, the finish stage 7 and
the views 20. Sign-off run `signoff-17` took 38 minutes on 10 cores beside
the own checks, and `signoff-17b` 40 minutes on 14. Each sign-off run and the eco and route stages need most of the
machine's 48 GB between them: a sign-off run beside the eco stage's routing
was stopped by the memory limit in an earlier run, and detailed routing
alone peaks at 40 GB.

Open items that are not in the table:

- The eco stage judges clock leaves at SS on the routed extraction of the
  detailed route and splits a gate over 64 ps. A leaf between 60 and 64 ps
  at SS is kept (63.3 ps at `u_atom.u_fifo.g_slot[2].u_gate.u_cell_clone_6`
  in layout-17, 50.7 ps at TT in sign-off at the worst pin), and the split
  halves are routed after the judgement, so the limit at TT rests on the
  gap between SS on the flow's extraction and TT in sign-off seen so far
  (74.9 to 61.5 ps in layout-15, 76.6 to 66.0 ps in layout-16), not on a
  check inside the flow. With a split, the eco stage's repairs read the
  nets they touch on placement estimates, not on the global route: setup at
  SS after the eco stage was -51.3 ps in layout-17 against -25.0 ps in
  layout-16, and the vt_eco stage needed 714 swaps (258 in layout-16).
- The step limit is missed on the workload box (7,022 cycles at six lanes
  against 6,608, run `step-1`). SCATTER is bound by the single-port atom RAM,
  with one read and one write for each end of each constraint when no
  correction merges, and no RTL change was tried for it.
- Hold at FF is +3.5 ps in sign-off and in the flow's timer on layout-17,
  on a scan input of lane 4 (`g_lane[4].u_lane.pass_q[2]` into `pass_q[0]`),
  below the 6 ps margin kept for chip-level timing, which the vt_eco stage
  keeps at FF only where it finds a cell to slow.
- CI's time depends on the machine: 14 minutes on that of `layout-14`,
  but 37 to 43 minutes on a machine of 15 cores at 2.0 GHz, over its aim of
  20 minutes. The flow through placement takes most of it; its global
  placement runs 20 routability iterations and does not speed up with more
  threads. The layout of the spare-bank mend kept the placement stage's
  settings.
- Flat timing of a chip with 32 copies of the block was not run.
- The leakage stage estimates a swap's cost from the cell's own delay and
  judges swaps in the flow's timer with the 5 ps margin, without TT. A
  batch that it must take back whole is tried again in halves down to 100
  swaps (84 given up in run `leakage-stage-1`, none in `layout-15`).
- `eco/threshold.tcl` repeats procedures of `flow/threshold.tcl`, and
  `eco/leakage.tcl` is the method of the leakage stage (`flow/leakage.tcl`)
  as it ran on release 1.1's final database. `eco/views.tcl`,
  `eco/block_model.tcl` and the GDS step of `eco/leakage.tcl` repeat parts
  of `flow/views.tcl`, `flow/block_model.tcl` and `flow/finish.tcl`
  (`duplicates`). The ECO's scripts stay as they ran at `9ebe243`.
  `signoff/pilaster_icu_eco.toml` likewise repeats the released
  configuration with its own files, `[frozen]` table and goals. Inside the
  flow, `flow/leakage.tcl` repeats the database and parasitics reading of
  `flow/vt_eco.tcl`, and `flow/threshold.tcl` the `test_inputs_free`
  procedure of `flow/eco.tcl`, whose key a change would renew, and
  `flow/clock_trim.tcl` the centroid of `flow/cts.tcl`, whose key a change
  would renew too.
- `scripts/leakage_report.py` reads copies of the kit's SRAM views in which
  the read data's `rising_edge` arc is made combinational, because the timer
  passes no activity across that arc and 5,490 pins behind the read data
  would otherwise have none. The macros' own leakage is their typical
  figure at SS as well.
- The spare-bank write rule is provoked at six lanes by the bench's
  `partial` run and swept at 6, 7 and 8 lanes over a pair box for every
  N_C and 50 random boxes a lane count (run `sweep-1`), with one bench
  setting. Only a few random boxes reach a spare bank.
- Two mutants rest on reasoning, since neither can show at a port. The
  mutant check on RTL `dfe3b26` (as on `7dd54d8`) with fifteen bench runs (one `reset_pass`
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
- The eco stage's route session stops with DRT-1231 on pins that the ECO
  does not touch (once in release 1.1's runs, twice in `layout-14`, once
  in `layout-15` and `layout-16` and twice in `layout-17`, about 35 minutes
  a session). Without a split its setup repair reads the nets it touches on
  global-route estimates, which were still 22 ps optimistic on the worst
  path of eco-6 (`runs/eco_6.rst`); the vt_eco stage after it makes up the
  difference.
- The vt_eco stage judges its swaps in the flow's timer, on the eco
  stage's extraction, with a 5 ps setup margin, and does not load TT
  (`runs/vt_eco_7.rst`). The gap to sign-off on the port paths is the
  register choice above.
- `flow/vt_eco.tcl` repeats one swap loop for its setup and its hold pass
  (`duplicates`).
- A second ECO round on a routed ECO database stops in `repair_design`
  (RSZ-0074, a net whose global route misses one of its pins), so the stage
  runs one round.
- Layout-17 reused the stages of layout-16 up to detailed route, which
  reused those of layout-14 up to placement, by their keys. No build of
  this commit into an empty folder has run, and `make signoff` did not run
  as one command: the sign-off runs and the own checks were started by hand
  beside each other. `make signoff` also fails on any verdict but
  `SIGNOFF PASS`, so on this commit it ends with `verdict:OPEN`.
- Release 1.1's views carry mode `func` only, with the synchronizer's
  clocked setup in the `rst_n` arc. The flow's views, like those of release
  1.2's ECO, carry both modes and the bound.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, reset and scan benches, macro models (locked), and `tb/pending`, the open item of the sign-off (step cycles) |
| `model/` | bit-exact Python model, schedule, vector generator, tests |
| `tests/cases/` | vectors written by `model/gen_cases.py`, checker inputs |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `signoff/` | sign-off configuration of the block, that of release 1.2's leakage ECO, locked limits |
| `eco/` | release 1.2's leakage ECO, its threshold procedures and view writers, outside the build (they run at `9ebe243`) |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, report excerpts |
