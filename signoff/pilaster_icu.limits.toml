kind = "block"
kit = "asap7"
cells = 104000                       # ceiling: twice the 52,000-instance estimate

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                     # signal routing on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power.macro_mw]
fakeram7_256x256 = 3.0               # atom RAM at full activity
fakeregfile_128x64 = 1.2             # each vector bank at full activity

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889                    # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0                      # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.027]

# PORTS

[[timing.port]]
name = ["force_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = ["pos_*", "status_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
# 6,144 cycles with eight lanes. At six lanes the lane-bound passes (1,392 of
# the eight-lane step) lengthen by 8/6, which adds 464 cycles.

[[goal]]
figure = "bench_step_cycles"
max = 6608

# OUTLINE
# Frozen at RTL freeze: 235.008 x 187.920 um (1.25:1, 46% of the free area).

[[goal]]
figure = "die_area_um2"
max = 44163
