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
signed-off release. The RTL at this commit mends a fault of both releases,
two lanes writing one spare bank in one cycle (`runs/spare_write_1.rst`),
and its new layout is not signed off yet.

![routed layout](runs/routed.png)

The picture shows the routed design of sign-off run `signoff-7`, byte for
byte the same as that of runs `finish-6` and `signoff-6` (cells coloured by
unit: atom update unit red, step sequencer green, crossbar black, lanes in
their own colours, gates that lost their unit name in flat synthesis grey).
The leakage ECO changes only threshold implants, which the picture does not
draw, so it is the ECO's layout as well.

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

## Releases and status

`signoff/pilaster_icu.toml` signs off the block that the flow's stages
(`flow/`) build from the RTL, and `make signoff` builds and signs off the
RTL of its own commit. The leakage ECO of release 1.2 (`eco/`, `eco/eco.mk`
and its configuration `signoff/pilaster_icu_eco.toml`) reads the final
database of release 1.1 and is outside the build and CI: it runs at commit
`9ebe243`, where `make signoff` rebuilds release 1.2 with it.

**Release 1.1** (tag `v1.1`, commit `dbc0976`, RTL `7dd54d8`) is signed
off: sign-off run `signoff-7` ended `SIGNOFF PASS` with 28 checks and none
pending (`runs/signoff_7.rst`), and so did the release-bar run `release-7`
(29 checks). Run `rebuild-11` then built its stages from synthesis to the
views into an empty folder from a clean checkout of `dbc0976` in 3 hours
(`runs/rebuild_11.rst`). Its databases, DEF, netlist, abstract, timing
models and SDC are byte for byte those of the release build, its GDS and
SPEF differ only in their date stamps, and its stages printed the figures of
place-9 to finish-7 line for line. A sign-off run of the released
configuration on that build, `signoff-11`, ended `SIGNOFF PASS` with 29
checks, its `record` check finding all 16 figures within 2% of
`runs/signoff.csv`, so the released configuration is still signed off from
its commit alone. Run `rebuild-11q`, one `make signoff` of `v1.1` from a
clean checkout into an empty build folder on an otherwise idle machine, took
4 hours 28 minutes (3 hours 50 minutes to the views), ended `SIGNOFF PASS`
with 27 checks and its own checks passed, with every stage's figures those of
the release (`runs/rebuild_11.rst`).

**The leakage ECO** gives the cells that do not need their speed the next
slower threshold, with no cell or wire moved (`runs/leakage_eco_1.rst`).
Sign-off run `signoff-eco-1` of its configuration, on the ECO database that
run `leakage-eco-1` wrote from the release build of `signoff-7`, ended
`SIGNOFF PASS` with 29 checks, its four goals and `frozen` among them, and
every own check passed on that database. Leakage at TT fell
from 1.450 to 1.288 mW (standard cells from 0.2895 to 0.1279 mW, and
from 1.914 to 0.932 mW at SS). Setup at SS, hold, the clock tree and the
port registers keep the release's figures or better, and no limit is
missed. Its views add the `shift` mode and the `rst_n` bound
(`runs/views_shift.rst`).

**Release 1.2** (tag `v1.2`, commit `9ebe243`, run `release-12`) is signed
off: one `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12` from a
clean checkout of `9ebe243` ended `SIGN-OFF TARGET: both sign-off runs and
own checks passed` (`runs/release_12.rst`). The released configuration
ended `SIGNOFF PASS` with 28 checks (`lock` among them) and the figures of
`signoff-7`; the ECO's configuration ended `SIGNOFF PASS` with 29 checks,
`frozen` 25 of 25 and its four goals among them, and the figures of
`signoff-eco-1`; the own checks passed on both databases, and the leakage
report gave the figures of `leakage-eco-1`. `--record` left
`runs/signoff.csv` unchanged. The base stages of its code take about 6
hours 40 minutes on this machine (15 cores at 2.0 GHz), more than fits
beside the rest in one session, so the run took synthesis to detailed
route from run `rebuild-13`, a build into an empty folder at the same stage
keys (`runs/rebuild_13.rst`); `9ebe243` differs from `317c039`, the last
commit that changed the code, only in this file and `runs/`, which no stage
key reads. The run built the eco stage, the threshold ECO stage, finish and
the released views itself, with databases equal to those of `rebuild-12`
byte for byte, and took the ECO and its views from `make leakage_eco` and
`make -j2 eco_views` run beside it in the same checkout, whose lines equal
those of `leakage-eco-1`. A session's stop ended that first invocation
after both sign-off runs had passed, before the ECO's own checks; the same
command, run again in the same checkout, built nothing, passed both
sign-off runs again with the same figures and ran every own check and the
leakage report to the last line.

| target | limit | release 1.1 (`signoff-7`, `dbc0976`) | release 1.2, leakage ECO (`release-12`, `9ebe243`; as `signoff-eco-1`) | state |
|---|---|---|---|---|
| bench, twelve runs, bit-exact against the model | pass | 15 of 15 items | 15 of 15 | met (`bench`) |
| bench on the synthesized and final netlists | pass | 24 of 24 | 24 of 24 | met (`gatesim`) |
| coverage, lines and branches | 90% | 99.0%, 98.7% | 99.0%, 98.7% | met (`coverage`, in CI) |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20; one survivor | the same | met (`mutants`); survivor below |
| equivalence, final against synthesized | proved | 6 of 6 | 6 of 6 | met (`equiv`) |
| final netlist against the RTL | proved | all 7 items; 17 of 53,905 points on random cycles | the same | met (`rtl`, `runs/rtl_check.rst`) |
| ECO against the released database | only thresholds change | | 23,522 cells resized; none added, removed or moved; no net rerouted; every routing layer and via unchanged | met (`frozen`, 25 of 25) |
| structure, crossings | pass | pass | pass | met |
| step cycles, workload run | at most 6,608 | 6,534 on the ring-molecule box | the same | missed: 7,022 on a box whose corrections do not merge (run `step-1`, RTL `dfe3b26`); pending in `tb/pending` |
| die area | at most 44,163 um2 | 44,162.7 um2 | 44,162.7 um2 | met (`goals`) |
| leakage, workload run (ring-molecule box) at TT | ECO: at most 1.30 mW | 1.450 mW (standard cells 0.2895) | 1.288 mW (standard cells 0.1279) | met (`goals`); estimates, the SRAM views are typical only |
| power, workload run (ring-molecule box) at TT | ECO: at most 112.71 mW | 112.70 mW | 111.90 mW | met (`goals`); estimates |
| standard-cell leakage at SS, workload activity (ring-molecule box) | none | 1.914 mW | 0.932 mW | `scripts/leakage_report.py` |
| cells at synthesis | about 52,000 | 114,079 (six lanes) | the same netlist | open: more than twice the estimate, see `runs/synth_lanes.rst`; `size` passes |
| outline | 1.25:1, 46% of the free area | 235.008 x 187.920 um, 45.8% | unchanged | met at placement (`make check`, run `place-9`) |
| scan chains | 8, within 10% | 2,126 to 2,127 flops; shift passes | shift passes | met (`scripts/scan_shift.sh`) |
| control outputs after reset, four-state | no X | none, 90 edges checked | none, 90 edges | met on each final netlist (`scripts/reset_xcheck.sh --netlist`) |
| SLVT share of cells | at most 25% | 18.10% | 5.03% | met (`scripts/vt_share.py`) |
| clock skew at SS, RAM pins included | at most 40 ps | 35.9 ps routed and extracted | 35.9 ps | met (`make clock_report`, `make eco_clock_report`) |
| clock insertion at SS | at most 350 ps | 322.0 ps | 322.0 ps | met (the same) |
| setup, `func` | 0 ps | SS +3.0 ps (`force_data[5]` into `u_seq.head_data[5]`); TT +85.7, FF +129.3 ps | SS +3.0 ps (`force_data[74]` into `u_seq.head_data[74]`); TT +86.0, FF +128.2 ps | met (`slack`); both keep +5.0 ps in the flow's timer |
| hold, `func` and `shift` | 0 ps | SS +13.7, TT +9.0, FF +6.0 ps | SS +16.8, TT +11.3, FF +6.0 ps | met (`slack`); 6 ps kept at FF for chip-level timing |
| setup, `shift` | 0 ps | SS +529.3 ps | SS +523.2 ps | met (`slack`) |
| clock pin slew at TT | at most 60 ps | 57.6 ps, 0 of 17,012 pins over | 57.6 ps | met (`clocks`) |
| slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 0.280 ns at SS | 0 pins over; worst slew 0.294 ns at SS | met (`electrical`) |
| global route overflow | none | 0, 25.3% of capacity | no wire changed | met (run `groute-4`) |
| detailed route, DRC, LVS | clean | 0 router violations; `drc`, `lvs` pass | the same | met |
| port registers against the mean clock arrival | within 5% of the period | 16.4 ps at SS; mean arrival 273.1 ps at SS and 184.8 ps at FF | 16.4 ps; 273.1 and 184.8 ps | met (`clocks`; `make port_insertion`, `make eco_port_insertion`) |
| hand-off views read back | pass | 158 checks (171 with `--modes func` of the extended read-back, run views-shift), mode `func`, no `rst_n` bound | 372 checks, modes `func` and `shift`, `rst_n` bound | met (`scripts/check_views.sh`); the released views lack `shift` and the bound |
| IR drop | 3% per rail | VDD 1.61%, VSS 1.50% | VDD 1.61%, VSS 1.50% | met (`ir`); estimates |
| placement, macros, grid, power, parasitics, corners, sdc, constrained, exceptions | pass | pass | pass | met |

Setup at SS closed at the fourth attempt of release 1.1: signoff-3 missed by
116.4 ps, register copies with a repair at placement gave -43.0 ps
(signoff-4), a repair on the routed database -43.0 ps (eco-5) and on
global-route estimates -16.8 ps (signoff-5 and signoff-6), and the threshold
ECO stage then closed it (signoff-7, +3.0 ps, `runs/vt_eco_7.rst`).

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
| `make cts groute route eco vt_eco finish views` | clock tree, global route, detailed route, repair on the routed database, threshold swaps on the routed database, fill and GDS, hand-off views |
| `make clock_report` | clock skew and insertion at SS on the routed tree with extracted parasitics |
| `make port_insertion` | clock arrival at the port registers at SS and FF, for the integration notes |
| `scripts/check_views.sh --modes func[,shift] [--rst-bound] VIEWS GDS` | reads every hand-off view back and compares the timing models of each mode with the block |
| `scripts/spare_write_sweep.py` | the bench at 6, 7 and 8 lanes on a pair box for every N_C and on random boxes, counting spare-bank write collisions |
| `make signoff` | every stage, the sign-off run and the own checks |

`build/` holds every result and may be a link to a cache folder. Stages are
keyed on the content of their inputs.

CI took 962 s (16 minutes) on commit `9c0f8ba`, alone on a machine with
faster cores, with an empty `HOME` and an empty build folder, 8 steps passed:
its short steps run beside synthesis, and the checks on the placed database
beside sign-off's early checks (1,061 s on `535aecc`, 1,345 s on `1be553c`
before that). On the present machine (15 cores at 2.0 GHz) it took 2,609 s
(43 minutes) on commit `1ba514e`, over its aim of 20 minutes, and CI's
own run on commit `8a8e954` passed in 2,242 s (37 minutes). Its parts,
timed here on that commit: synthesis 7.0 minutes, floorplan, scan swap and
power grid 1.2, the placement stage 19.2 on six threads and 18.6 on eight
(global placement 15.0 of it, with 20 routability iterations), then the checks on the placed database (170 s)
beside sign-off's early checks (298 s on three cores), with the sign-off
function checks (273 s) beside synthesis. Global placement took as long on
six threads as on eight and wrote the same database byte for byte, so more
threads do not shorten CI. `make signoff` runs every
stage to GDS, the views, the released configuration's sign-off run and the
project's own checks (clock skew and insertion on the routed design,
floorplan and scan targets, scan shift through every chain, four-state reset
check on the final netlist, SLVT share, the read-back of the views and the
clock arrival at the port registers), and fails if any of them fails. Run `rebuild-11` built the stages
from synthesis to the views into an empty folder in 3 hours on eight
threads, with detailed routing 59 minutes and the eco stage 52 minutes in up
to 42 GB (`runs/rebuild_11.rst`). On the built stages, the ECO takes 18
minutes on four threads (6.4 GB), its views 16 minutes with `-j2`, and its
sign-off run 21 minutes on eight cores. On the present machine, in run
`release-12`, the eco stage took 129 minutes, the ECO 39.5 minutes on eight
threads beside the released views, its views 23.4 minutes, the released
sign-off run 71 minutes on 12 cores (its `routing` check alone 4,263 s) and
the own checks 21 minutes; in its second invocation, on built stages, the
ECO's sign-off run took 74 minutes on 12 cores (`routing` 4,461 s), and its
own checks with the leakage report 41 minutes, so `make signoff` on built
stages takes 3 hours 21 minutes here. Each sign-off run and the eco and
route stages need most of the machine's 48 GB between them: a sign-off run
beside the eco stage's routing was stopped by the memory limit.

Open items that are not in the table:

- CI runs past its aim of 20 minutes (43 minutes on `1ba514e` on the
  present machine, 37 minutes in CI's own run on `8a8e954`), and the flow through placement alone takes 27 minutes of it.
  Its global placement runs 20 routability iterations and does not speed up
  with more threads. Shortening it changes the released placement stage and
  its key, so it waits for a job that rebuilds the base.
- The stage keys hash the RTL file list with absolute paths, so a checkout
  at another path rebuilds every stage (`runs/rebuild_11.rst`). Changing that
  changes the released stages' keys, so it waits for a job that rebuilds the
  base.
- Flat timing of a chip with 32 copies of the block was not run. The block
  keeps +6.0 ps of hold at FF for it, and its setup at SS has +3.0 ps, in the
  release and the ECO.
- The leakage ECO took its last batch of 901 LVT candidates back whole,
  because one path below the margin had no swap of the batch on it or
  beside it; they were not tried again. Its cost estimate is the cell's own
  delay scaled, and it judges swaps in the flow's timer with the 5 ps margin
  (`runs/leakage_eco_1.rst`).
- `eco/threshold.tcl` holds the procedures that the leakage ECO shares with
  `flow/vt_eco.tcl`, which keeps its own copies, and `eco/views.tcl`,
  `eco/block_model.tcl` and the GDS step of `eco/leakage.tcl` repeat parts
  of `flow/views.tcl`, `flow/block_model.tcl` and `flow/finish.tcl`
  (`duplicates`). The released scripts keep their copies until a job
  rebuilds the base, since a change to them changes the released stage
  keys. `signoff/pilaster_icu_eco.toml` likewise repeats the released
  configuration with its own files, `[frozen]` table and goals.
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
- The released hand-off models (`flow/block_model.tcl`) carry mode `func`
  only, and their `rst_n` arc is the synchronizer's clocked setup: a chip
  that applies the `rst_n` bound to them reads the block's part about 250 ps
  short at SS. The ECO's views carry both modes and the bound
  (`runs/views_shift.rst`, `doc/integration.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, reset and scan benches, macro models |
| `model/` | bit-exact Python model, schedule, vector generator, tests |
| `tests/cases/` | vectors written by `model/gen_cases.py`, checker inputs |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `signoff/` | sign-off configurations of the release and the leakage ECO, locked limits (no pending row) |
| `eco/` | the leakage ECO, its shared threshold procedures and its view writers |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, report excerpts |
