# cfr_top: the specification's limits for the top level

kind = "block"
kit = "asap7"

# twice the estimate of 14,000 cells of the top's own
cells = 28000

# 2.0% here and 0.5% in each partition make up the 2.5% per rail
[limits]
ir_drop_pct = 2.0

# top signals up to M7
[routing]
top_layer = "M7"

# core clock, 1.02 GHz at netlist freeze
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sample bus from the up-converter
[[timing.port]]
name = "upc_*"
modes = ["func"]
input_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sample bus to the DPD block
[[timing.port]]
name = "dpd_*"
modes = ["func"]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# configuration lane, both directions
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# response lane, both directions
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained workload with every antenna valid every cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 64

# sample latency, in to out, equal for every antenna
[[goal]]
figure = "bench_latency_cycles"
max = 72

# outline fixed at RTL freeze: die 936.63 x 301.59 um, one row of eight partitions
[[goal]]
figure = "die_area_um2"
max = 282479
