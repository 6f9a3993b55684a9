# Sector correlator at HIDDEN 8 (derivative, 19 SRAM macros), flat block: the specification's limits
kind = "block"
kit = "asap7"
cells = 104000                  # ceiling: twice the 52,000-instance estimate at HIDDEN 8

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer = "M7"                # M8 and M9 are not built
top_supply_layer = "M7"

[power]
macro_mw.fakeram_32x46 = 1.2    # per macro at 1.0 GHz, an estimate
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram7_128x64 = 1.2

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "stub*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# DRIVE AND LOAD, EVERY PORT AND MODE
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND LATENCY, FROM THE TESTBENCH
[[goal]]
figure = "bench_event_interval_cycles"    # workload run, events back to back
max = 150

[[goal]]
figure = "bench_pairs_per_event"          # workload run, every event fully loaded
min = 144

[[goal]]
figure = "bench_max_latency_cycles"       # worst over all runs
max = 210

# OUTLINE: its own 4:1 rectangle at 52% starting utilization, fixed from the
# derivative's first synthesis; it is added here as a goal on die_area_um2
# once that outline is recorded
