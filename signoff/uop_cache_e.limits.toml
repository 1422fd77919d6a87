kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[timing]
max_slew_ns = 0.110
max_delay_ns = 1.176               # crossings and asynchronous inputs: one clk period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0                   # scan shift and capture from the tester, 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "fill_*"                    # west, from decode
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "miss_*"                    # west, to the instruction cache
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rename_*"                  # east, to rename
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "redirect_*"                # south, from the branch unit
modes = ["func"]
input_ns = [0.0, 0.645]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "retire_*"                  # south, retire update
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"                     # north, on pclk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"                    # north, on the test clock
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CAPTURE
# Functional ports and both resets are driven and strobed at the test rate.
[[timing.port]]
name = "fill_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "miss_*"
modes = ["capture"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rename_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "redirect_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "retire_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"                     # data to the flops while scan_mode bypasses the synchronizers
modes = ["capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "presetn"
modes = ["capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"                         # clocks, resets and every port in the other mode
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3                    # per rail

[routing]
top_layer = "M7"

# Each estimate (5 and 3 mW) less the 2.3 mW a clock pin that the macro's own
# Liberty view charges at 850 MHz; SRAM clocks are never gated. The 256x32
# tables (one clock pin, 2.3 mW) and the 64x64 tag arrays (two, 4.6 mW) get
# nothing added, because their Liberty power already exceeds the 2 mW estimate.
[power]
macro_mw.fakeram7_64x256 = 2.7
macro_mw.fakeram_256x64 = 0.7

[[goal]]
figure = "uops_per_ns"             # peak delivery, G micro-ops/s; FIGURE uops_per_cycle from the workload run
value = "bench_uops_per_cycle / period_ns"
min = 6.8

# Outline at 56% utilization, fixed at RTL freeze from the routed design's
# 25,192 um2 of cells, taps and macros: a core of 44,986 um2 at aspect 1.14
# (226.8 x 198.4 um) and a 2.16 um margin, so a die of 231.1 x 202.7 um
[[goal]]
figure = "die_area_um2"
max = 46850

[[goal]]
figure = "die_aspect"              # near-square, within 1.25 either way
value = "die_width_um / die_height_um"
min = 0.8
max = 1.25

# Hold inside a block of this size has read 4 to 6 ps worse in flat chip
# timing than alone, so every end keeps 6 ps over the uncertainty.
[[goal]]
figure = "hold_slack_ns"
min = 0.006
