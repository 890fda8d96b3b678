# cfr_top: eight cfr_partition copies, the spine and the sample registers
include = "signoff/cfr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cfr_top/synth.v"
odb = "build/cfr_top/final.odb"
gds = "build/cfr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfr_top.sdc", "constraints/cfr_top_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_top.sdc", "constraints/cfr_top_scan.sdc"]

# Scan chain ends, in both modes, at half the period
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In shift mode every lane keeps the share of the period that it has in func.
[[timing.port]]
name = "upc_*"
modes = ["shift"]
input_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dpd_*"
modes = ["shift"]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clock and reset pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the hardened partition, from its own routed database
[[macro]]
name = "cfr_partition"
lef = "build/cfr_partition/views/cfr_partition.lef"
gds = "build/cfr_partition/final.gds"
lib = { slow = "build/cfr_partition/views/cfr_partition_slow.lib", fast = "build/cfr_partition/views/cfr_partition_fast.lib", typical = "build/cfr_partition/views/cfr_partition_typical.lib" }

# the SRAMs inside each partition
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/sram/fakeram7_256x32.lib" }
model = ["rtl/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/sram/fakeregfile_64x64.lib" }
model = ["rtl/sram/fakeregfile_64x64.sv"]

# the asynchronous reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized by cfr_sync in cfr_reset_ctrl"

# Lockup latches on the scan chain hops from one partition to the next,
# added with the chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1, transparent while clk is low), one on each of the 48 chain hops between partitions"

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement"
