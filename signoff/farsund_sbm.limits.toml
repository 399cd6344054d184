# Farsund-SBM sign-off limits, from the block implementation specification

kind = "block"
kit = "asap7"

# twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

# port budgets, functional mode
[[timing.port]]
name = "seg_in_*"
modes = ["func"]
input_ns = [0.0, 0.427]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "seg_out_*"
modes = ["func"]
output_ns = [0.0, 0.427]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# drivers and loads of every other port, and of every port in shift
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# macro power at full access, for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x256 = 6.0

# throughput from the workload run
[[goal]]
figure = "bench_merge_pct"
min = 99.0

[[goal]]
figure = "bench_spill_pct"
min = 49.5

# 2 KB per 500 ns round trip for each tracker, up to one 512-bit beat per cycle
[[goal]]
figure = "refetch_pct"
value = "100 * bench_refetch_gbps / min(bench_trackers * 32.768, 480.0)"
min = 95.0

# outline at RTL freeze: the 2:1 die at 52% starting utilization of the frozen
# RTL is 376.92 x 188.46 um (71,034 um2); the bound leaves 0.1% for the site grid
[[goal]]
figure = "die_area_um2"
max = 71100
