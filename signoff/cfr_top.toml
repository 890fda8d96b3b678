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

# Bumps on M9 at a 50 um pitch per net, as flow/cfr_top/floorplan.tcl
# writes them to build/cfr_top/power_sources.toml (copied from there;
# check_floorplan_top fails where the two differ)
[power]
sources.VDD = [["M9", 39.660, 12.500], ["M9", 39.660, 62.500], ["M9", 39.660, 112.500], ["M9", 39.660, 162.500], ["M9", 39.660, 212.500], ["M9", 39.660, 262.500], ["M9", 89.660, 12.500], ["M9", 89.660, 62.500], ["M9", 89.660, 112.500], ["M9", 89.660, 162.500], ["M9", 89.660, 212.500], ["M9", 89.660, 262.500], ["M9", 139.660, 12.500], ["M9", 139.660, 62.500], ["M9", 139.660, 112.500], ["M9", 139.660, 162.500], ["M9", 139.660, 212.500], ["M9", 139.660, 262.500], ["M9", 189.660, 12.500], ["M9", 189.660, 62.500], ["M9", 189.660, 112.500], ["M9", 189.660, 162.500], ["M9", 189.660, 212.500], ["M9", 189.660, 262.500], ["M9", 239.660, 12.500], ["M9", 239.660, 62.500], ["M9", 239.660, 112.500], ["M9", 239.660, 162.500], ["M9", 239.660, 212.500], ["M9", 239.660, 262.500], ["M9", 289.660, 12.500], ["M9", 289.660, 62.500], ["M9", 289.660, 112.500], ["M9", 289.660, 162.500], ["M9", 289.660, 212.500], ["M9", 289.660, 262.500], ["M9", 339.660, 12.500], ["M9", 339.660, 62.500], ["M9", 339.660, 112.500], ["M9", 339.660, 162.500], ["M9", 339.660, 212.500], ["M9", 339.660, 262.500], ["M9", 389.660, 12.500], ["M9", 389.660, 62.500], ["M9", 389.660, 112.500], ["M9", 389.660, 162.500], ["M9", 389.660, 212.500], ["M9", 389.660, 262.500], ["M9", 439.660, 12.500], ["M9", 439.660, 62.500], ["M9", 439.660, 112.500], ["M9", 439.660, 162.500], ["M9", 439.660, 212.500], ["M9", 439.660, 262.500], ["M9", 489.660, 12.500], ["M9", 489.660, 62.500], ["M9", 489.660, 112.500], ["M9", 489.660, 162.500], ["M9", 489.660, 212.500], ["M9", 489.660, 262.500], ["M9", 539.660, 12.500], ["M9", 539.660, 62.500], ["M9", 539.660, 112.500], ["M9", 539.660, 162.500], ["M9", 539.660, 212.500], ["M9", 539.660, 262.500], ["M9", 589.660, 12.500], ["M9", 589.660, 62.500], ["M9", 589.660, 112.500], ["M9", 589.660, 162.500], ["M9", 589.660, 212.500], ["M9", 589.660, 262.500], ["M9", 639.660, 12.500], ["M9", 639.660, 62.500], ["M9", 639.660, 112.500], ["M9", 639.660, 162.500], ["M9", 639.660, 212.500], ["M9", 639.660, 262.500], ["M9", 689.660, 12.500], ["M9", 689.660, 62.500], ["M9", 689.660, 112.500], ["M9", 689.660, 162.500], ["M9", 689.660, 212.500], ["M9", 689.660, 262.500], ["M9", 739.660, 12.500], ["M9", 739.660, 62.500], ["M9", 739.660, 112.500], ["M9", 739.660, 162.500], ["M9", 739.660, 212.500], ["M9", 739.660, 262.500], ["M9", 789.660, 12.500], ["M9", 789.660, 62.500], ["M9", 789.660, 112.500], ["M9", 789.660, 162.500], ["M9", 789.660, 212.500], ["M9", 789.660, 262.500], ["M9", 839.660, 12.500], ["M9", 839.660, 62.500], ["M9", 839.660, 112.500], ["M9", 839.660, 162.500], ["M9", 839.660, 212.500], ["M9", 839.660, 262.500], ["M9", 889.660, 12.500], ["M9", 889.660, 62.500], ["M9", 889.660, 112.500], ["M9", 889.660, 162.500], ["M9", 889.660, 212.500], ["M9", 889.660, 262.500]]
sources.VSS = [["M9", 14.660, 37.500], ["M9", 14.660, 87.500], ["M9", 14.660, 137.500], ["M9", 14.660, 187.500], ["M9", 14.660, 237.500], ["M9", 14.660, 287.500], ["M9", 64.660, 37.500], ["M9", 64.660, 87.500], ["M9", 64.660, 137.500], ["M9", 64.660, 187.500], ["M9", 64.660, 237.500], ["M9", 64.660, 287.500], ["M9", 114.660, 37.500], ["M9", 114.660, 87.500], ["M9", 114.660, 137.500], ["M9", 114.660, 187.500], ["M9", 114.660, 237.500], ["M9", 114.660, 287.500], ["M9", 164.660, 37.500], ["M9", 164.660, 87.500], ["M9", 164.660, 137.500], ["M9", 164.660, 187.500], ["M9", 164.660, 237.500], ["M9", 164.660, 287.500], ["M9", 214.660, 37.500], ["M9", 214.660, 87.500], ["M9", 214.660, 137.500], ["M9", 214.660, 187.500], ["M9", 214.660, 237.500], ["M9", 214.660, 287.500], ["M9", 264.660, 37.500], ["M9", 264.660, 87.500], ["M9", 264.660, 137.500], ["M9", 264.660, 187.500], ["M9", 264.660, 237.500], ["M9", 264.660, 287.500], ["M9", 314.660, 37.500], ["M9", 314.660, 87.500], ["M9", 314.660, 137.500], ["M9", 314.660, 187.500], ["M9", 314.660, 237.500], ["M9", 314.660, 287.500], ["M9", 364.660, 37.500], ["M9", 364.660, 87.500], ["M9", 364.660, 137.500], ["M9", 364.660, 187.500], ["M9", 364.660, 237.500], ["M9", 364.660, 287.500], ["M9", 414.660, 37.500], ["M9", 414.660, 87.500], ["M9", 414.660, 137.500], ["M9", 414.660, 187.500], ["M9", 414.660, 237.500], ["M9", 414.660, 287.500], ["M9", 464.660, 37.500], ["M9", 464.660, 87.500], ["M9", 464.660, 137.500], ["M9", 464.660, 187.500], ["M9", 464.660, 237.500], ["M9", 464.660, 287.500], ["M9", 514.660, 37.500], ["M9", 514.660, 87.500], ["M9", 514.660, 137.500], ["M9", 514.660, 187.500], ["M9", 514.660, 237.500], ["M9", 514.660, 287.500], ["M9", 564.660, 37.500], ["M9", 564.660, 87.500], ["M9", 564.660, 137.500], ["M9", 564.660, 187.500], ["M9", 564.660, 237.500], ["M9", 564.660, 287.500], ["M9", 614.660, 37.500], ["M9", 614.660, 87.500], ["M9", 614.660, 137.500], ["M9", 614.660, 187.500], ["M9", 614.660, 237.500], ["M9", 614.660, 287.500], ["M9", 664.660, 37.500], ["M9", 664.660, 87.500], ["M9", 664.660, 137.500], ["M9", 664.660, 187.500], ["M9", 664.660, 237.500], ["M9", 664.660, 287.500], ["M9", 714.660, 37.500], ["M9", 714.660, 87.500], ["M9", 714.660, 137.500], ["M9", 714.660, 187.500], ["M9", 714.660, 237.500], ["M9", 714.660, 287.500], ["M9", 764.660, 37.500], ["M9", 764.660, 87.500], ["M9", 764.660, 137.500], ["M9", 764.660, 187.500], ["M9", 764.660, 237.500], ["M9", 764.660, 287.500], ["M9", 814.660, 37.500], ["M9", 814.660, 87.500], ["M9", 814.660, 137.500], ["M9", 814.660, 187.500], ["M9", 814.660, 237.500], ["M9", 814.660, 287.500], ["M9", 864.660, 37.500], ["M9", 864.660, 87.500], ["M9", 864.660, 137.500], ["M9", 864.660, 187.500], ["M9", 864.660, 237.500], ["M9", 864.660, 287.500], ["M9", 914.660, 37.500], ["M9", 914.660, 87.500], ["M9", 914.660, 137.500], ["M9", 914.660, 187.500], ["M9", 914.660, 237.500], ["M9", 914.660, 287.500]]
