# cfr_partition at 1.0625 GHz: the ECO revision, timing rounds on the
# routed base database, which the base flow rebuilds unchanged
include = "signoff/cfr_partition.limits.toml"
design = "designs/cfr_partition.json"
patience = 3

[files]
synth = "build/cfr_partition/synth.v"
odb = "build/cfr_partition_eco/final.odb"
gds = "build/cfr_partition_eco/final.gds"

# The rounds swap flavours, size, add hold buffers and move the cells that
# they change, and leave the rest of the base as it is.
[frozen]
start = "build/cfr_partition/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# The SDC takes the period from CLOCK_PERIOD_PS. Shift keeps its own
# 10 ns.
[[mode]]
name = "func"
sdc = ["constraints/cfr_partition.sdc", "constraints/cfr_partition_scan.sdc"]
vars = { CLOCK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/cfr_partition.sdc", "constraints/cfr_partition_scan.sdc"]
vars = { CLOCK_PERIOD_PS = "941" }

[[goal]]
figure = "period_ns"
max = 0.941

# changed instances as sign-off counts them, recorded beside the count of
# scripts/eco_count.py
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"

# Port budgets as in the base configuration
[[timing.port]]
name = "in_*"
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# kernel memory, one per generator; Liberty without internal power, the
# specification's macro power stands in its place
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/sram/fakeram7_256x32.lib" }
model = ["rtl/sram/fakeram7_256x32.sv"]

# delay line, four per partition
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/sram/fakeregfile_64x64.lib" }
model = ["rtl/sram/fakeregfile_64x64.sv"]

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches eight chains after global placement"

# the workload at the revision's clock
[power]
workload = "test=workload +period_ns=0.941"
