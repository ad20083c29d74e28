# Lieksa-RRM sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 94000                  # ceiling: twice the planned 47,000 instances

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times power-virus power, and static drop scales with current

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]
max_delay_ns = 1.0             # a crossing between ring_clk and clk is bounded by the faster period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cred_*"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 10

[[timing.port]]
name = "chn_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# POWER
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_64x28 = 0.8
macro_mw.fakeram_32x46 = 0.8

# GOALS
[[goal]]
figure = "bench_beats_in_per_kcycle"
min = 990

[[goal]]
figure = "bench_beats_out_per_kcycle"
min = 990

[[goal]]
figure = "bench_release_latency_cycles"
max = 8

[[goal]]
figure = "bench_workload_cycles"
max = 49999

# OUTLINE
# Added at RTL freeze: the die that 53% utilization gives for the routed cell
# and macro area of the frozen RTL (about 37,700 um2 at the first routed
# design), at 1.6:1, within one point of utilization.
[[goal]]
figure = "die_area_um2"
max = 75000
