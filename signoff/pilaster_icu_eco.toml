include = "signoff/pilaster_icu.limits.toml"
name = "pilaster_icu-leakage"
design = "design.json"
patience = 8

[files]
synth = "build/pilaster_icu/synth.v"
odb = "build/pilaster_icu_eco/final/final.odb"
gds = "build/pilaster_icu_eco/final/final.gds"

# ECO
# Threshold swaps on the released final database only: every cell keeps its
# function, place and pins, and no wire, via or fill shape moves.

[frozen]
start = "build/pilaster_icu/final/final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the leakage ECO changes only the threshold implant of cells off the clock tree"

# Standard-cell leakage at TT at most about half of the release's 0.289 mW;
# the nine SRAM macros' 1.160 mW are fixed by their views.
[[goal]]
figure = "leakage_power_mw"
max = 1.30

# No more than the release's 112.703 mW.
[[goal]]
figure = "power_mw"
max = 112.71

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# RESET AND SCAN

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and passes the four-flop synchronizer u_reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.stage1"]
modes = ["shift"]
reason = "in shift the same four-flop synchronizer u_reset takes rst_n; its first stage is never a chain end and feeds only the second stage"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a reserved test input of the interface; no logic of this design depends on it, so synthesis leaves it unread"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into eight chains after synthesis"

# POWER

[power]
mode = "func"
workload = "case=workload,workload"

# MORE BENCH RUNS
# design.json holds the twelve runs a bench may have. These further runs of
# the same bench count for mutants and coverage: a second seed of the packet
# meetings, and two runs that gave their places in design.json to the resets
# in every pass and to the meetings with gaps and stalls.

[[extra_bench]]
top = "pilaster_icu_tb"
files = ["tb/pilaster_icu_tb.sv"]
plusargs = ["+case=meet +seed=12", "+case=partial +stall +seed=8", "+case=reset_kick +gaps +stall +seed=10"]
