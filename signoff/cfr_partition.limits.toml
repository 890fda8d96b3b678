# cfr_partition: the specification's limits for one hardened partition

kind = "block"
kit = "asap7"

# twice the partition's estimate of 70,000 cells at GENERATORS = 2
cells = 140000

# 0.5% here and 2.0% at the top make up the 2.5% per rail
[limits]
ir_drop_pct = 0.5

# partition metal
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power per instance
[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 2.5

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

# outline fixed at RTL freeze: die 101.52 x 250.56 um, core at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 25437
