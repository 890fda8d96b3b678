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

# In shift scan_en is free, so the pin reaches the same synchronizer there
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "an outside pin, synchronized by cfr_sync in cfr_reset_ctrl; shift leaves scan_en free, so the path is the one of func"

# Lockup latches on the scan chain hops from one partition to the next
[[allow]]
what = "latch"
names = ["*u_lockup*"]
reason = "scan lockup latches (DLLx1, transparent while clk is low), one on each of the 48 chain hops between partitions"

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement"

# Bumps on M9 at a 40 um pitch per net, each as five points along its
# strap under a 16 um pad, as flow/cfr_top/floorplan.tcl writes them to
# build/cfr_top/power_sources.toml (copied from there; check_floorplan_top
# fails where the two differ)
[power]
sources.VDD = [["M9", 32.160, 2.151], ["M9", 32.160, 6.000], ["M9", 32.160, 10.000], ["M9", 32.160, 14.000], ["M9", 32.160, 18.000], ["M9", 32.160, 42.000], ["M9", 32.160, 46.000], ["M9", 32.160, 50.000], ["M9", 32.160, 54.000], ["M9", 32.160, 58.000], ["M9", 32.160, 82.000], ["M9", 32.160, 86.000], ["M9", 32.160, 90.000], ["M9", 32.160, 94.000], ["M9", 32.160, 98.000], ["M9", 32.160, 122.000], ["M9", 32.160, 126.000], ["M9", 32.160, 130.000], ["M9", 32.160, 134.000], ["M9", 32.160, 138.000], ["M9", 32.160, 162.000], ["M9", 32.160, 166.000], ["M9", 32.160, 170.000], ["M9", 32.160, 174.000], ["M9", 32.160, 178.000], ["M9", 32.160, 202.000], ["M9", 32.160, 206.000], ["M9", 32.160, 210.000], ["M9", 32.160, 214.000], ["M9", 32.160, 218.000], ["M9", 32.160, 242.000], ["M9", 32.160, 246.000], ["M9", 32.160, 250.000], ["M9", 32.160, 254.000], ["M9", 32.160, 258.000], ["M9", 32.160, 282.000], ["M9", 32.160, 286.000], ["M9", 32.160, 290.000], ["M9", 32.160, 294.000], ["M9", 32.160, 298.000], ["M9", 72.160, 2.151], ["M9", 72.160, 6.000], ["M9", 72.160, 10.000], ["M9", 72.160, 14.000], ["M9", 72.160, 18.000], ["M9", 72.160, 42.000], ["M9", 72.160, 46.000], ["M9", 72.160, 50.000], ["M9", 72.160, 54.000], ["M9", 72.160, 58.000], ["M9", 72.160, 82.000], ["M9", 72.160, 86.000], ["M9", 72.160, 90.000], ["M9", 72.160, 94.000], ["M9", 72.160, 98.000], ["M9", 72.160, 122.000], ["M9", 72.160, 126.000], ["M9", 72.160, 130.000], ["M9", 72.160, 134.000], ["M9", 72.160, 138.000], ["M9", 72.160, 162.000], ["M9", 72.160, 166.000], ["M9", 72.160, 170.000], ["M9", 72.160, 174.000], ["M9", 72.160, 178.000], ["M9", 72.160, 202.000], ["M9", 72.160, 206.000], ["M9", 72.160, 210.000], ["M9", 72.160, 214.000], ["M9", 72.160, 218.000], ["M9", 72.160, 242.000], ["M9", 72.160, 246.000], ["M9", 72.160, 250.000], ["M9", 72.160, 254.000], ["M9", 72.160, 258.000], ["M9", 72.160, 282.000], ["M9", 72.160, 286.000], ["M9", 72.160, 290.000], ["M9", 72.160, 294.000], ["M9", 72.160, 298.000], ["M9", 112.160, 2.151], ["M9", 112.160, 6.000], ["M9", 112.160, 10.000], ["M9", 112.160, 14.000], ["M9", 112.160, 18.000], ["M9", 112.160, 42.000], ["M9", 112.160, 46.000], ["M9", 112.160, 50.000], ["M9", 112.160, 54.000], ["M9", 112.160, 58.000], ["M9", 112.160, 82.000], ["M9", 112.160, 86.000], ["M9", 112.160, 90.000], ["M9", 112.160, 94.000], ["M9", 112.160, 98.000], ["M9", 112.160, 122.000], ["M9", 112.160, 126.000], ["M9", 112.160, 130.000], ["M9", 112.160, 134.000], ["M9", 112.160, 138.000], ["M9", 112.160, 162.000], ["M9", 112.160, 166.000], ["M9", 112.160, 170.000], ["M9", 112.160, 174.000], ["M9", 112.160, 178.000], ["M9", 112.160, 202.000], ["M9", 112.160, 206.000], ["M9", 112.160, 210.000], ["M9", 112.160, 214.000], ["M9", 112.160, 218.000], ["M9", 112.160, 242.000], ["M9", 112.160, 246.000], ["M9", 112.160, 250.000], ["M9", 112.160, 254.000], ["M9", 112.160, 258.000], ["M9", 112.160, 282.000], ["M9", 112.160, 286.000], ["M9", 112.160, 290.000], ["M9", 112.160, 294.000], ["M9", 112.160, 298.000], ["M9", 152.160, 2.151], ["M9", 152.160, 6.000], ["M9", 152.160, 10.000], ["M9", 152.160, 14.000], ["M9", 152.160, 18.000], ["M9", 152.160, 42.000], ["M9", 152.160, 46.000], ["M9", 152.160, 50.000], ["M9", 152.160, 54.000], ["M9", 152.160, 58.000], ["M9", 152.160, 82.000], ["M9", 152.160, 86.000], ["M9", 152.160, 90.000], ["M9", 152.160, 94.000], ["M9", 152.160, 98.000], ["M9", 152.160, 122.000], ["M9", 152.160, 126.000], ["M9", 152.160, 130.000], ["M9", 152.160, 134.000], ["M9", 152.160, 138.000], ["M9", 152.160, 162.000], ["M9", 152.160, 166.000], ["M9", 152.160, 170.000], ["M9", 152.160, 174.000], ["M9", 152.160, 178.000], ["M9", 152.160, 202.000], ["M9", 152.160, 206.000], ["M9", 152.160, 210.000], ["M9", 152.160, 214.000], ["M9", 152.160, 218.000], ["M9", 152.160, 242.000], ["M9", 152.160, 246.000], ["M9", 152.160, 250.000], ["M9", 152.160, 254.000], ["M9", 152.160, 258.000], ["M9", 152.160, 282.000], ["M9", 152.160, 286.000], ["M9", 152.160, 290.000], ["M9", 152.160, 294.000], ["M9", 152.160, 298.000], ["M9", 192.160, 2.151], ["M9", 192.160, 6.000], ["M9", 192.160, 10.000], ["M9", 192.160, 14.000], ["M9", 192.160, 18.000], ["M9", 192.160, 42.000], ["M9", 192.160, 46.000], ["M9", 192.160, 50.000], ["M9", 192.160, 54.000], ["M9", 192.160, 58.000], ["M9", 192.160, 82.000], ["M9", 192.160, 86.000], ["M9", 192.160, 90.000], ["M9", 192.160, 94.000], ["M9", 192.160, 98.000], ["M9", 192.160, 122.000], ["M9", 192.160, 126.000], ["M9", 192.160, 130.000], ["M9", 192.160, 134.000], ["M9", 192.160, 138.000], ["M9", 192.160, 162.000], ["M9", 192.160, 166.000], ["M9", 192.160, 170.000], ["M9", 192.160, 174.000], ["M9", 192.160, 178.000], ["M9", 192.160, 202.000], ["M9", 192.160, 206.000], ["M9", 192.160, 210.000], ["M9", 192.160, 214.000], ["M9", 192.160, 218.000], ["M9", 192.160, 242.000], ["M9", 192.160, 246.000], ["M9", 192.160, 250.000], ["M9", 192.160, 254.000], ["M9", 192.160, 258.000], ["M9", 192.160, 282.000], ["M9", 192.160, 286.000], ["M9", 192.160, 290.000], ["M9", 192.160, 294.000], ["M9", 192.160, 298.000], ["M9", 232.160, 2.151], ["M9", 232.160, 6.000], ["M9", 232.160, 10.000], ["M9", 232.160, 14.000], ["M9", 232.160, 18.000], ["M9", 232.160, 42.000], ["M9", 232.160, 46.000], ["M9", 232.160, 50.000], ["M9", 232.160, 54.000], ["M9", 232.160, 58.000], ["M9", 232.160, 82.000], ["M9", 232.160, 86.000], ["M9", 232.160, 90.000], ["M9", 232.160, 94.000], ["M9", 232.160, 98.000], ["M9", 232.160, 122.000], ["M9", 232.160, 126.000], ["M9", 232.160, 130.000], ["M9", 232.160, 134.000], ["M9", 232.160, 138.000], ["M9", 232.160, 162.000], ["M9", 232.160, 166.000], ["M9", 232.160, 170.000], ["M9", 232.160, 174.000], ["M9", 232.160, 178.000], ["M9", 232.160, 202.000], ["M9", 232.160, 206.000], ["M9", 232.160, 210.000], ["M9", 232.160, 214.000], ["M9", 232.160, 218.000], ["M9", 232.160, 242.000], ["M9", 232.160, 246.000], ["M9", 232.160, 250.000], ["M9", 232.160, 254.000], ["M9", 232.160, 258.000], ["M9", 232.160, 282.000], ["M9", 232.160, 286.000], ["M9", 232.160, 290.000], ["M9", 232.160, 294.000], ["M9", 232.160, 298.000], ["M9", 272.160, 2.151], ["M9", 272.160, 6.000], ["M9", 272.160, 10.000], ["M9", 272.160, 14.000], ["M9", 272.160, 18.000], ["M9", 272.160, 42.000], ["M9", 272.160, 46.000], ["M9", 272.160, 50.000], ["M9", 272.160, 54.000], ["M9", 272.160, 58.000], ["M9", 272.160, 82.000], ["M9", 272.160, 86.000], ["M9", 272.160, 90.000], ["M9", 272.160, 94.000], ["M9", 272.160, 98.000], ["M9", 272.160, 122.000], ["M9", 272.160, 126.000], ["M9", 272.160, 130.000], ["M9", 272.160, 134.000], ["M9", 272.160, 138.000], ["M9", 272.160, 162.000], ["M9", 272.160, 166.000], ["M9", 272.160, 170.000], ["M9", 272.160, 174.000], ["M9", 272.160, 178.000], ["M9", 272.160, 202.000], ["M9", 272.160, 206.000], ["M9", 272.160, 210.000], ["M9", 272.160, 214.000], ["M9", 272.160, 218.000], ["M9", 272.160, 242.000], ["M9", 272.160, 246.000], ["M9", 272.160, 250.000], ["M9", 272.160, 254.000], ["M9", 272.160, 258.000], ["M9", 272.160, 282.000], ["M9", 272.160, 286.000], ["M9", 272.160, 290.000], ["M9", 272.160, 294.000], ["M9", 272.160, 298.000], ["M9", 312.160, 2.151], ["M9", 312.160, 6.000], ["M9", 312.160, 10.000], ["M9", 312.160, 14.000], ["M9", 312.160, 18.000], ["M9", 312.160, 42.000], ["M9", 312.160, 46.000], ["M9", 312.160, 50.000], ["M9", 312.160, 54.000], ["M9", 312.160, 58.000], ["M9", 312.160, 82.000], ["M9", 312.160, 86.000], ["M9", 312.160, 90.000], ["M9", 312.160, 94.000], ["M9", 312.160, 98.000], ["M9", 312.160, 122.000], ["M9", 312.160, 126.000], ["M9", 312.160, 130.000], ["M9", 312.160, 134.000], ["M9", 312.160, 138.000], ["M9", 312.160, 162.000], ["M9", 312.160, 166.000], ["M9", 312.160, 170.000], ["M9", 312.160, 174.000], ["M9", 312.160, 178.000], ["M9", 312.160, 202.000], ["M9", 312.160, 206.000], ["M9", 312.160, 210.000], ["M9", 312.160, 214.000], ["M9", 312.160, 218.000], ["M9", 312.160, 242.000], ["M9", 312.160, 246.000], ["M9", 312.160, 250.000], ["M9", 312.160, 254.000], ["M9", 312.160, 258.000], ["M9", 312.160, 282.000], ["M9", 312.160, 286.000], ["M9", 312.160, 290.000], ["M9", 312.160, 294.000], ["M9", 312.160, 298.000], ["M9", 352.160, 2.151], ["M9", 352.160, 6.000], ["M9", 352.160, 10.000], ["M9", 352.160, 14.000], ["M9", 352.160, 18.000], ["M9", 352.160, 42.000], ["M9", 352.160, 46.000], ["M9", 352.160, 50.000], ["M9", 352.160, 54.000], ["M9", 352.160, 58.000], ["M9", 352.160, 82.000], ["M9", 352.160, 86.000], ["M9", 352.160, 90.000], ["M9", 352.160, 94.000], ["M9", 352.160, 98.000], ["M9", 352.160, 122.000], ["M9", 352.160, 126.000], ["M9", 352.160, 130.000], ["M9", 352.160, 134.000], ["M9", 352.160, 138.000], ["M9", 352.160, 162.000], ["M9", 352.160, 166.000], ["M9", 352.160, 170.000], ["M9", 352.160, 174.000], ["M9", 352.160, 178.000], ["M9", 352.160, 202.000], ["M9", 352.160, 206.000], ["M9", 352.160, 210.000], ["M9", 352.160, 214.000], ["M9", 352.160, 218.000], ["M9", 352.160, 242.000], ["M9", 352.160, 246.000], ["M9", 352.160, 250.000], ["M9", 352.160, 254.000], ["M9", 352.160, 258.000], ["M9", 352.160, 282.000], ["M9", 352.160, 286.000], ["M9", 352.160, 290.000], ["M9", 352.160, 294.000], ["M9", 352.160, 298.000], ["M9", 392.160, 2.151], ["M9", 392.160, 6.000], ["M9", 392.160, 10.000], ["M9", 392.160, 14.000], ["M9", 392.160, 18.000], ["M9", 392.160, 42.000], ["M9", 392.160, 46.000], ["M9", 392.160, 50.000], ["M9", 392.160, 54.000], ["M9", 392.160, 58.000], ["M9", 392.160, 82.000], ["M9", 392.160, 86.000], ["M9", 392.160, 90.000], ["M9", 392.160, 94.000], ["M9", 392.160, 98.000], ["M9", 392.160, 122.000], ["M9", 392.160, 126.000], ["M9", 392.160, 130.000], ["M9", 392.160, 134.000], ["M9", 392.160, 138.000], ["M9", 392.160, 162.000], ["M9", 392.160, 166.000], ["M9", 392.160, 170.000], ["M9", 392.160, 174.000], ["M9", 392.160, 178.000], ["M9", 392.160, 202.000], ["M9", 392.160, 206.000], ["M9", 392.160, 210.000], ["M9", 392.160, 214.000], ["M9", 392.160, 218.000], ["M9", 392.160, 242.000], ["M9", 392.160, 246.000], ["M9", 392.160, 250.000], ["M9", 392.160, 254.000], ["M9", 392.160, 258.000], ["M9", 392.160, 282.000], ["M9", 392.160, 286.000], ["M9", 392.160, 290.000], ["M9", 392.160, 294.000], ["M9", 392.160, 298.000], ["M9", 432.160, 2.151], ["M9", 432.160, 6.000], ["M9", 432.160, 10.000], ["M9", 432.160, 14.000], ["M9", 432.160, 18.000], ["M9", 432.160, 42.000], ["M9", 432.160, 46.000], ["M9", 432.160, 50.000], ["M9", 432.160, 54.000], ["M9", 432.160, 58.000], ["M9", 432.160, 82.000], ["M9", 432.160, 86.000], ["M9", 432.160, 90.000], ["M9", 432.160, 94.000], ["M9", 432.160, 98.000], ["M9", 432.160, 122.000], ["M9", 432.160, 126.000], ["M9", 432.160, 130.000], ["M9", 432.160, 134.000], ["M9", 432.160, 138.000], ["M9", 432.160, 162.000], ["M9", 432.160, 166.000], ["M9", 432.160, 170.000], ["M9", 432.160, 174.000], ["M9", 432.160, 178.000], ["M9", 432.160, 202.000], ["M9", 432.160, 206.000], ["M9", 432.160, 210.000], ["M9", 432.160, 214.000], ["M9", 432.160, 218.000], ["M9", 432.160, 242.000], ["M9", 432.160, 246.000], ["M9", 432.160, 250.000], ["M9", 432.160, 254.000], ["M9", 432.160, 258.000], ["M9", 432.160, 282.000], ["M9", 432.160, 286.000], ["M9", 432.160, 290.000], ["M9", 432.160, 294.000], ["M9", 432.160, 298.000], ["M9", 472.160, 2.151], ["M9", 472.160, 6.000], ["M9", 472.160, 10.000], ["M9", 472.160, 14.000], ["M9", 472.160, 18.000], ["M9", 472.160, 42.000], ["M9", 472.160, 46.000], ["M9", 472.160, 50.000], ["M9", 472.160, 54.000], ["M9", 472.160, 58.000], ["M9", 472.160, 82.000], ["M9", 472.160, 86.000], ["M9", 472.160, 90.000], ["M9", 472.160, 94.000], ["M9", 472.160, 98.000], ["M9", 472.160, 122.000], ["M9", 472.160, 126.000], ["M9", 472.160, 130.000], ["M9", 472.160, 134.000], ["M9", 472.160, 138.000], ["M9", 472.160, 162.000], ["M9", 472.160, 166.000], ["M9", 472.160, 170.000], ["M9", 472.160, 174.000], ["M9", 472.160, 178.000], ["M9", 472.160, 202.000], ["M9", 472.160, 206.000], ["M9", 472.160, 210.000], ["M9", 472.160, 214.000], ["M9", 472.160, 218.000], ["M9", 472.160, 242.000], ["M9", 472.160, 246.000], ["M9", 472.160, 250.000], ["M9", 472.160, 254.000], ["M9", 472.160, 258.000], ["M9", 472.160, 282.000], ["M9", 472.160, 286.000], ["M9", 472.160, 290.000], ["M9", 472.160, 294.000], ["M9", 472.160, 298.000], ["M9", 512.160, 2.151], ["M9", 512.160, 6.000], ["M9", 512.160, 10.000], ["M9", 512.160, 14.000], ["M9", 512.160, 18.000], ["M9", 512.160, 42.000], ["M9", 512.160, 46.000], ["M9", 512.160, 50.000], ["M9", 512.160, 54.000], ["M9", 512.160, 58.000], ["M9", 512.160, 82.000], ["M9", 512.160, 86.000], ["M9", 512.160, 90.000], ["M9", 512.160, 94.000], ["M9", 512.160, 98.000], ["M9", 512.160, 122.000], ["M9", 512.160, 126.000], ["M9", 512.160, 130.000], ["M9", 512.160, 134.000], ["M9", 512.160, 138.000], ["M9", 512.160, 162.000], ["M9", 512.160, 166.000], ["M9", 512.160, 170.000], ["M9", 512.160, 174.000], ["M9", 512.160, 178.000], ["M9", 512.160, 202.000], ["M9", 512.160, 206.000], ["M9", 512.160, 210.000], ["M9", 512.160, 214.000], ["M9", 512.160, 218.000], ["M9", 512.160, 242.000], ["M9", 512.160, 246.000], ["M9", 512.160, 250.000], ["M9", 512.160, 254.000], ["M9", 512.160, 258.000], ["M9", 512.160, 282.000], ["M9", 512.160, 286.000], ["M9", 512.160, 290.000], ["M9", 512.160, 294.000], ["M9", 512.160, 298.000], ["M9", 552.160, 2.151], ["M9", 552.160, 6.000], ["M9", 552.160, 10.000], ["M9", 552.160, 14.000], ["M9", 552.160, 18.000], ["M9", 552.160, 42.000], ["M9", 552.160, 46.000], ["M9", 552.160, 50.000], ["M9", 552.160, 54.000], ["M9", 552.160, 58.000], ["M9", 552.160, 82.000], ["M9", 552.160, 86.000], ["M9", 552.160, 90.000], ["M9", 552.160, 94.000], ["M9", 552.160, 98.000], ["M9", 552.160, 122.000], ["M9", 552.160, 126.000], ["M9", 552.160, 130.000], ["M9", 552.160, 134.000], ["M9", 552.160, 138.000], ["M9", 552.160, 162.000], ["M9", 552.160, 166.000], ["M9", 552.160, 170.000], ["M9", 552.160, 174.000], ["M9", 552.160, 178.000], ["M9", 552.160, 202.000], ["M9", 552.160, 206.000], ["M9", 552.160, 210.000], ["M9", 552.160, 214.000], ["M9", 552.160, 218.000], ["M9", 552.160, 242.000], ["M9", 552.160, 246.000], ["M9", 552.160, 250.000], ["M9", 552.160, 254.000], ["M9", 552.160, 258.000], ["M9", 552.160, 282.000], ["M9", 552.160, 286.000], ["M9", 552.160, 290.000], ["M9", 552.160, 294.000], ["M9", 552.160, 298.000], ["M9", 592.160, 2.151], ["M9", 592.160, 6.000], ["M9", 592.160, 10.000], ["M9", 592.160, 14.000], ["M9", 592.160, 18.000], ["M9", 592.160, 42.000], ["M9", 592.160, 46.000], ["M9", 592.160, 50.000], ["M9", 592.160, 54.000], ["M9", 592.160, 58.000], ["M9", 592.160, 82.000], ["M9", 592.160, 86.000], ["M9", 592.160, 90.000], ["M9", 592.160, 94.000], ["M9", 592.160, 98.000], ["M9", 592.160, 122.000], ["M9", 592.160, 126.000], ["M9", 592.160, 130.000], ["M9", 592.160, 134.000], ["M9", 592.160, 138.000], ["M9", 592.160, 162.000], ["M9", 592.160, 166.000], ["M9", 592.160, 170.000], ["M9", 592.160, 174.000], ["M9", 592.160, 178.000], ["M9", 592.160, 202.000], ["M9", 592.160, 206.000], ["M9", 592.160, 210.000], ["M9", 592.160, 214.000], ["M9", 592.160, 218.000], ["M9", 592.160, 242.000], ["M9", 592.160, 246.000], ["M9", 592.160, 250.000], ["M9", 592.160, 254.000], ["M9", 592.160, 258.000], ["M9", 592.160, 282.000], ["M9", 592.160, 286.000], ["M9", 592.160, 290.000], ["M9", 592.160, 294.000], ["M9", 592.160, 298.000], ["M9", 632.160, 2.151], ["M9", 632.160, 6.000], ["M9", 632.160, 10.000], ["M9", 632.160, 14.000], ["M9", 632.160, 18.000], ["M9", 632.160, 42.000], ["M9", 632.160, 46.000], ["M9", 632.160, 50.000], ["M9", 632.160, 54.000], ["M9", 632.160, 58.000], ["M9", 632.160, 82.000], ["M9", 632.160, 86.000], ["M9", 632.160, 90.000], ["M9", 632.160, 94.000], ["M9", 632.160, 98.000], ["M9", 632.160, 122.000], ["M9", 632.160, 126.000], ["M9", 632.160, 130.000], ["M9", 632.160, 134.000], ["M9", 632.160, 138.000], ["M9", 632.160, 162.000], ["M9", 632.160, 166.000], ["M9", 632.160, 170.000], ["M9", 632.160, 174.000], ["M9", 632.160, 178.000], ["M9", 632.160, 202.000], ["M9", 632.160, 206.000], ["M9", 632.160, 210.000], ["M9", 632.160, 214.000], ["M9", 632.160, 218.000], ["M9", 632.160, 242.000], ["M9", 632.160, 246.000], ["M9", 632.160, 250.000], ["M9", 632.160, 254.000], ["M9", 632.160, 258.000], ["M9", 632.160, 282.000], ["M9", 632.160, 286.000], ["M9", 632.160, 290.000], ["M9", 632.160, 294.000], ["M9", 632.160, 298.000], ["M9", 672.160, 2.151], ["M9", 672.160, 6.000], ["M9", 672.160, 10.000], ["M9", 672.160, 14.000], ["M9", 672.160, 18.000], ["M9", 672.160, 42.000], ["M9", 672.160, 46.000], ["M9", 672.160, 50.000], ["M9", 672.160, 54.000], ["M9", 672.160, 58.000], ["M9", 672.160, 82.000], ["M9", 672.160, 86.000], ["M9", 672.160, 90.000], ["M9", 672.160, 94.000], ["M9", 672.160, 98.000], ["M9", 672.160, 122.000], ["M9", 672.160, 126.000], ["M9", 672.160, 130.000], ["M9", 672.160, 134.000], ["M9", 672.160, 138.000], ["M9", 672.160, 162.000], ["M9", 672.160, 166.000], ["M9", 672.160, 170.000], ["M9", 672.160, 174.000], ["M9", 672.160, 178.000], ["M9", 672.160, 202.000], ["M9", 672.160, 206.000], ["M9", 672.160, 210.000], ["M9", 672.160, 214.000], ["M9", 672.160, 218.000], ["M9", 672.160, 242.000], ["M9", 672.160, 246.000], ["M9", 672.160, 250.000], ["M9", 672.160, 254.000], ["M9", 672.160, 258.000], ["M9", 672.160, 282.000], ["M9", 672.160, 286.000], ["M9", 672.160, 290.000], ["M9", 672.160, 294.000], ["M9", 672.160, 298.000], ["M9", 712.160, 2.151], ["M9", 712.160, 6.000], ["M9", 712.160, 10.000], ["M9", 712.160, 14.000], ["M9", 712.160, 18.000], ["M9", 712.160, 42.000], ["M9", 712.160, 46.000], ["M9", 712.160, 50.000], ["M9", 712.160, 54.000], ["M9", 712.160, 58.000], ["M9", 712.160, 82.000], ["M9", 712.160, 86.000], ["M9", 712.160, 90.000], ["M9", 712.160, 94.000], ["M9", 712.160, 98.000], ["M9", 712.160, 122.000], ["M9", 712.160, 126.000], ["M9", 712.160, 130.000], ["M9", 712.160, 134.000], ["M9", 712.160, 138.000], ["M9", 712.160, 162.000], ["M9", 712.160, 166.000], ["M9", 712.160, 170.000], ["M9", 712.160, 174.000], ["M9", 712.160, 178.000], ["M9", 712.160, 202.000], ["M9", 712.160, 206.000], ["M9", 712.160, 210.000], ["M9", 712.160, 214.000], ["M9", 712.160, 218.000], ["M9", 712.160, 242.000], ["M9", 712.160, 246.000], ["M9", 712.160, 250.000], ["M9", 712.160, 254.000], ["M9", 712.160, 258.000], ["M9", 712.160, 282.000], ["M9", 712.160, 286.000], ["M9", 712.160, 290.000], ["M9", 712.160, 294.000], ["M9", 712.160, 298.000], ["M9", 752.160, 2.151], ["M9", 752.160, 6.000], ["M9", 752.160, 10.000], ["M9", 752.160, 14.000], ["M9", 752.160, 18.000], ["M9", 752.160, 42.000], ["M9", 752.160, 46.000], ["M9", 752.160, 50.000], ["M9", 752.160, 54.000], ["M9", 752.160, 58.000], ["M9", 752.160, 82.000], ["M9", 752.160, 86.000], ["M9", 752.160, 90.000], ["M9", 752.160, 94.000], ["M9", 752.160, 98.000], ["M9", 752.160, 122.000], ["M9", 752.160, 126.000], ["M9", 752.160, 130.000], ["M9", 752.160, 134.000], ["M9", 752.160, 138.000], ["M9", 752.160, 162.000], ["M9", 752.160, 166.000], ["M9", 752.160, 170.000], ["M9", 752.160, 174.000], ["M9", 752.160, 178.000], ["M9", 752.160, 202.000], ["M9", 752.160, 206.000], ["M9", 752.160, 210.000], ["M9", 752.160, 214.000], ["M9", 752.160, 218.000], ["M9", 752.160, 242.000], ["M9", 752.160, 246.000], ["M9", 752.160, 250.000], ["M9", 752.160, 254.000], ["M9", 752.160, 258.000], ["M9", 752.160, 282.000], ["M9", 752.160, 286.000], ["M9", 752.160, 290.000], ["M9", 752.160, 294.000], ["M9", 752.160, 298.000], ["M9", 792.160, 2.151], ["M9", 792.160, 6.000], ["M9", 792.160, 10.000], ["M9", 792.160, 14.000], ["M9", 792.160, 18.000], ["M9", 792.160, 42.000], ["M9", 792.160, 46.000], ["M9", 792.160, 50.000], ["M9", 792.160, 54.000], ["M9", 792.160, 58.000], ["M9", 792.160, 82.000], ["M9", 792.160, 86.000], ["M9", 792.160, 90.000], ["M9", 792.160, 94.000], ["M9", 792.160, 98.000], ["M9", 792.160, 122.000], ["M9", 792.160, 126.000], ["M9", 792.160, 130.000], ["M9", 792.160, 134.000], ["M9", 792.160, 138.000], ["M9", 792.160, 162.000], ["M9", 792.160, 166.000], ["M9", 792.160, 170.000], ["M9", 792.160, 174.000], ["M9", 792.160, 178.000], ["M9", 792.160, 202.000], ["M9", 792.160, 206.000], ["M9", 792.160, 210.000], ["M9", 792.160, 214.000], ["M9", 792.160, 218.000], ["M9", 792.160, 242.000], ["M9", 792.160, 246.000], ["M9", 792.160, 250.000], ["M9", 792.160, 254.000], ["M9", 792.160, 258.000], ["M9", 792.160, 282.000], ["M9", 792.160, 286.000], ["M9", 792.160, 290.000], ["M9", 792.160, 294.000], ["M9", 792.160, 298.000], ["M9", 832.160, 2.151], ["M9", 832.160, 6.000], ["M9", 832.160, 10.000], ["M9", 832.160, 14.000], ["M9", 832.160, 18.000], ["M9", 832.160, 42.000], ["M9", 832.160, 46.000], ["M9", 832.160, 50.000], ["M9", 832.160, 54.000], ["M9", 832.160, 58.000], ["M9", 832.160, 82.000], ["M9", 832.160, 86.000], ["M9", 832.160, 90.000], ["M9", 832.160, 94.000], ["M9", 832.160, 98.000], ["M9", 832.160, 122.000], ["M9", 832.160, 126.000], ["M9", 832.160, 130.000], ["M9", 832.160, 134.000], ["M9", 832.160, 138.000], ["M9", 832.160, 162.000], ["M9", 832.160, 166.000], ["M9", 832.160, 170.000], ["M9", 832.160, 174.000], ["M9", 832.160, 178.000], ["M9", 832.160, 202.000], ["M9", 832.160, 206.000], ["M9", 832.160, 210.000], ["M9", 832.160, 214.000], ["M9", 832.160, 218.000], ["M9", 832.160, 242.000], ["M9", 832.160, 246.000], ["M9", 832.160, 250.000], ["M9", 832.160, 254.000], ["M9", 832.160, 258.000], ["M9", 832.160, 282.000], ["M9", 832.160, 286.000], ["M9", 832.160, 290.000], ["M9", 832.160, 294.000], ["M9", 832.160, 298.000], ["M9", 872.160, 2.151], ["M9", 872.160, 6.000], ["M9", 872.160, 10.000], ["M9", 872.160, 14.000], ["M9", 872.160, 18.000], ["M9", 872.160, 42.000], ["M9", 872.160, 46.000], ["M9", 872.160, 50.000], ["M9", 872.160, 54.000], ["M9", 872.160, 58.000], ["M9", 872.160, 82.000], ["M9", 872.160, 86.000], ["M9", 872.160, 90.000], ["M9", 872.160, 94.000], ["M9", 872.160, 98.000], ["M9", 872.160, 122.000], ["M9", 872.160, 126.000], ["M9", 872.160, 130.000], ["M9", 872.160, 134.000], ["M9", 872.160, 138.000], ["M9", 872.160, 162.000], ["M9", 872.160, 166.000], ["M9", 872.160, 170.000], ["M9", 872.160, 174.000], ["M9", 872.160, 178.000], ["M9", 872.160, 202.000], ["M9", 872.160, 206.000], ["M9", 872.160, 210.000], ["M9", 872.160, 214.000], ["M9", 872.160, 218.000], ["M9", 872.160, 242.000], ["M9", 872.160, 246.000], ["M9", 872.160, 250.000], ["M9", 872.160, 254.000], ["M9", 872.160, 258.000], ["M9", 872.160, 282.000], ["M9", 872.160, 286.000], ["M9", 872.160, 290.000], ["M9", 872.160, 294.000], ["M9", 872.160, 298.000], ["M9", 912.160, 2.151], ["M9", 912.160, 6.000], ["M9", 912.160, 10.000], ["M9", 912.160, 14.000], ["M9", 912.160, 18.000], ["M9", 912.160, 42.000], ["M9", 912.160, 46.000], ["M9", 912.160, 50.000], ["M9", 912.160, 54.000], ["M9", 912.160, 58.000], ["M9", 912.160, 82.000], ["M9", 912.160, 86.000], ["M9", 912.160, 90.000], ["M9", 912.160, 94.000], ["M9", 912.160, 98.000], ["M9", 912.160, 122.000], ["M9", 912.160, 126.000], ["M9", 912.160, 130.000], ["M9", 912.160, 134.000], ["M9", 912.160, 138.000], ["M9", 912.160, 162.000], ["M9", 912.160, 166.000], ["M9", 912.160, 170.000], ["M9", 912.160, 174.000], ["M9", 912.160, 178.000], ["M9", 912.160, 202.000], ["M9", 912.160, 206.000], ["M9", 912.160, 210.000], ["M9", 912.160, 214.000], ["M9", 912.160, 218.000], ["M9", 912.160, 242.000], ["M9", 912.160, 246.000], ["M9", 912.160, 250.000], ["M9", 912.160, 254.000], ["M9", 912.160, 258.000], ["M9", 912.160, 282.000], ["M9", 912.160, 286.000], ["M9", 912.160, 290.000], ["M9", 912.160, 294.000], ["M9", 912.160, 298.000]]
sources.VSS = [["M9", 12.160, 22.000], ["M9", 12.160, 26.000], ["M9", 12.160, 30.000], ["M9", 12.160, 34.000], ["M9", 12.160, 38.000], ["M9", 12.160, 62.000], ["M9", 12.160, 66.000], ["M9", 12.160, 70.000], ["M9", 12.160, 74.000], ["M9", 12.160, 78.000], ["M9", 12.160, 102.000], ["M9", 12.160, 106.000], ["M9", 12.160, 110.000], ["M9", 12.160, 114.000], ["M9", 12.160, 118.000], ["M9", 12.160, 142.000], ["M9", 12.160, 146.000], ["M9", 12.160, 150.000], ["M9", 12.160, 154.000], ["M9", 12.160, 158.000], ["M9", 12.160, 182.000], ["M9", 12.160, 186.000], ["M9", 12.160, 190.000], ["M9", 12.160, 194.000], ["M9", 12.160, 198.000], ["M9", 12.160, 222.000], ["M9", 12.160, 226.000], ["M9", 12.160, 230.000], ["M9", 12.160, 234.000], ["M9", 12.160, 238.000], ["M9", 12.160, 262.000], ["M9", 12.160, 266.000], ["M9", 12.160, 270.000], ["M9", 12.160, 274.000], ["M9", 12.160, 278.000], ["M9", 52.160, 22.000], ["M9", 52.160, 26.000], ["M9", 52.160, 30.000], ["M9", 52.160, 34.000], ["M9", 52.160, 38.000], ["M9", 52.160, 62.000], ["M9", 52.160, 66.000], ["M9", 52.160, 70.000], ["M9", 52.160, 74.000], ["M9", 52.160, 78.000], ["M9", 52.160, 102.000], ["M9", 52.160, 106.000], ["M9", 52.160, 110.000], ["M9", 52.160, 114.000], ["M9", 52.160, 118.000], ["M9", 52.160, 142.000], ["M9", 52.160, 146.000], ["M9", 52.160, 150.000], ["M9", 52.160, 154.000], ["M9", 52.160, 158.000], ["M9", 52.160, 182.000], ["M9", 52.160, 186.000], ["M9", 52.160, 190.000], ["M9", 52.160, 194.000], ["M9", 52.160, 198.000], ["M9", 52.160, 222.000], ["M9", 52.160, 226.000], ["M9", 52.160, 230.000], ["M9", 52.160, 234.000], ["M9", 52.160, 238.000], ["M9", 52.160, 262.000], ["M9", 52.160, 266.000], ["M9", 52.160, 270.000], ["M9", 52.160, 274.000], ["M9", 52.160, 278.000], ["M9", 92.160, 22.000], ["M9", 92.160, 26.000], ["M9", 92.160, 30.000], ["M9", 92.160, 34.000], ["M9", 92.160, 38.000], ["M9", 92.160, 62.000], ["M9", 92.160, 66.000], ["M9", 92.160, 70.000], ["M9", 92.160, 74.000], ["M9", 92.160, 78.000], ["M9", 92.160, 102.000], ["M9", 92.160, 106.000], ["M9", 92.160, 110.000], ["M9", 92.160, 114.000], ["M9", 92.160, 118.000], ["M9", 92.160, 142.000], ["M9", 92.160, 146.000], ["M9", 92.160, 150.000], ["M9", 92.160, 154.000], ["M9", 92.160, 158.000], ["M9", 92.160, 182.000], ["M9", 92.160, 186.000], ["M9", 92.160, 190.000], ["M9", 92.160, 194.000], ["M9", 92.160, 198.000], ["M9", 92.160, 222.000], ["M9", 92.160, 226.000], ["M9", 92.160, 230.000], ["M9", 92.160, 234.000], ["M9", 92.160, 238.000], ["M9", 92.160, 262.000], ["M9", 92.160, 266.000], ["M9", 92.160, 270.000], ["M9", 92.160, 274.000], ["M9", 92.160, 278.000], ["M9", 132.160, 22.000], ["M9", 132.160, 26.000], ["M9", 132.160, 30.000], ["M9", 132.160, 34.000], ["M9", 132.160, 38.000], ["M9", 132.160, 62.000], ["M9", 132.160, 66.000], ["M9", 132.160, 70.000], ["M9", 132.160, 74.000], ["M9", 132.160, 78.000], ["M9", 132.160, 102.000], ["M9", 132.160, 106.000], ["M9", 132.160, 110.000], ["M9", 132.160, 114.000], ["M9", 132.160, 118.000], ["M9", 132.160, 142.000], ["M9", 132.160, 146.000], ["M9", 132.160, 150.000], ["M9", 132.160, 154.000], ["M9", 132.160, 158.000], ["M9", 132.160, 182.000], ["M9", 132.160, 186.000], ["M9", 132.160, 190.000], ["M9", 132.160, 194.000], ["M9", 132.160, 198.000], ["M9", 132.160, 222.000], ["M9", 132.160, 226.000], ["M9", 132.160, 230.000], ["M9", 132.160, 234.000], ["M9", 132.160, 238.000], ["M9", 132.160, 262.000], ["M9", 132.160, 266.000], ["M9", 132.160, 270.000], ["M9", 132.160, 274.000], ["M9", 132.160, 278.000], ["M9", 172.160, 22.000], ["M9", 172.160, 26.000], ["M9", 172.160, 30.000], ["M9", 172.160, 34.000], ["M9", 172.160, 38.000], ["M9", 172.160, 62.000], ["M9", 172.160, 66.000], ["M9", 172.160, 70.000], ["M9", 172.160, 74.000], ["M9", 172.160, 78.000], ["M9", 172.160, 102.000], ["M9", 172.160, 106.000], ["M9", 172.160, 110.000], ["M9", 172.160, 114.000], ["M9", 172.160, 118.000], ["M9", 172.160, 142.000], ["M9", 172.160, 146.000], ["M9", 172.160, 150.000], ["M9", 172.160, 154.000], ["M9", 172.160, 158.000], ["M9", 172.160, 182.000], ["M9", 172.160, 186.000], ["M9", 172.160, 190.000], ["M9", 172.160, 194.000], ["M9", 172.160, 198.000], ["M9", 172.160, 222.000], ["M9", 172.160, 226.000], ["M9", 172.160, 230.000], ["M9", 172.160, 234.000], ["M9", 172.160, 238.000], ["M9", 172.160, 262.000], ["M9", 172.160, 266.000], ["M9", 172.160, 270.000], ["M9", 172.160, 274.000], ["M9", 172.160, 278.000], ["M9", 212.160, 22.000], ["M9", 212.160, 26.000], ["M9", 212.160, 30.000], ["M9", 212.160, 34.000], ["M9", 212.160, 38.000], ["M9", 212.160, 62.000], ["M9", 212.160, 66.000], ["M9", 212.160, 70.000], ["M9", 212.160, 74.000], ["M9", 212.160, 78.000], ["M9", 212.160, 102.000], ["M9", 212.160, 106.000], ["M9", 212.160, 110.000], ["M9", 212.160, 114.000], ["M9", 212.160, 118.000], ["M9", 212.160, 142.000], ["M9", 212.160, 146.000], ["M9", 212.160, 150.000], ["M9", 212.160, 154.000], ["M9", 212.160, 158.000], ["M9", 212.160, 182.000], ["M9", 212.160, 186.000], ["M9", 212.160, 190.000], ["M9", 212.160, 194.000], ["M9", 212.160, 198.000], ["M9", 212.160, 222.000], ["M9", 212.160, 226.000], ["M9", 212.160, 230.000], ["M9", 212.160, 234.000], ["M9", 212.160, 238.000], ["M9", 212.160, 262.000], ["M9", 212.160, 266.000], ["M9", 212.160, 270.000], ["M9", 212.160, 274.000], ["M9", 212.160, 278.000], ["M9", 252.160, 22.000], ["M9", 252.160, 26.000], ["M9", 252.160, 30.000], ["M9", 252.160, 34.000], ["M9", 252.160, 38.000], ["M9", 252.160, 62.000], ["M9", 252.160, 66.000], ["M9", 252.160, 70.000], ["M9", 252.160, 74.000], ["M9", 252.160, 78.000], ["M9", 252.160, 102.000], ["M9", 252.160, 106.000], ["M9", 252.160, 110.000], ["M9", 252.160, 114.000], ["M9", 252.160, 118.000], ["M9", 252.160, 142.000], ["M9", 252.160, 146.000], ["M9", 252.160, 150.000], ["M9", 252.160, 154.000], ["M9", 252.160, 158.000], ["M9", 252.160, 182.000], ["M9", 252.160, 186.000], ["M9", 252.160, 190.000], ["M9", 252.160, 194.000], ["M9", 252.160, 198.000], ["M9", 252.160, 222.000], ["M9", 252.160, 226.000], ["M9", 252.160, 230.000], ["M9", 252.160, 234.000], ["M9", 252.160, 238.000], ["M9", 252.160, 262.000], ["M9", 252.160, 266.000], ["M9", 252.160, 270.000], ["M9", 252.160, 274.000], ["M9", 252.160, 278.000], ["M9", 292.160, 22.000], ["M9", 292.160, 26.000], ["M9", 292.160, 30.000], ["M9", 292.160, 34.000], ["M9", 292.160, 38.000], ["M9", 292.160, 62.000], ["M9", 292.160, 66.000], ["M9", 292.160, 70.000], ["M9", 292.160, 74.000], ["M9", 292.160, 78.000], ["M9", 292.160, 102.000], ["M9", 292.160, 106.000], ["M9", 292.160, 110.000], ["M9", 292.160, 114.000], ["M9", 292.160, 118.000], ["M9", 292.160, 142.000], ["M9", 292.160, 146.000], ["M9", 292.160, 150.000], ["M9", 292.160, 154.000], ["M9", 292.160, 158.000], ["M9", 292.160, 182.000], ["M9", 292.160, 186.000], ["M9", 292.160, 190.000], ["M9", 292.160, 194.000], ["M9", 292.160, 198.000], ["M9", 292.160, 222.000], ["M9", 292.160, 226.000], ["M9", 292.160, 230.000], ["M9", 292.160, 234.000], ["M9", 292.160, 238.000], ["M9", 292.160, 262.000], ["M9", 292.160, 266.000], ["M9", 292.160, 270.000], ["M9", 292.160, 274.000], ["M9", 292.160, 278.000], ["M9", 332.160, 22.000], ["M9", 332.160, 26.000], ["M9", 332.160, 30.000], ["M9", 332.160, 34.000], ["M9", 332.160, 38.000], ["M9", 332.160, 62.000], ["M9", 332.160, 66.000], ["M9", 332.160, 70.000], ["M9", 332.160, 74.000], ["M9", 332.160, 78.000], ["M9", 332.160, 102.000], ["M9", 332.160, 106.000], ["M9", 332.160, 110.000], ["M9", 332.160, 114.000], ["M9", 332.160, 118.000], ["M9", 332.160, 142.000], ["M9", 332.160, 146.000], ["M9", 332.160, 150.000], ["M9", 332.160, 154.000], ["M9", 332.160, 158.000], ["M9", 332.160, 182.000], ["M9", 332.160, 186.000], ["M9", 332.160, 190.000], ["M9", 332.160, 194.000], ["M9", 332.160, 198.000], ["M9", 332.160, 222.000], ["M9", 332.160, 226.000], ["M9", 332.160, 230.000], ["M9", 332.160, 234.000], ["M9", 332.160, 238.000], ["M9", 332.160, 262.000], ["M9", 332.160, 266.000], ["M9", 332.160, 270.000], ["M9", 332.160, 274.000], ["M9", 332.160, 278.000], ["M9", 372.160, 22.000], ["M9", 372.160, 26.000], ["M9", 372.160, 30.000], ["M9", 372.160, 34.000], ["M9", 372.160, 38.000], ["M9", 372.160, 62.000], ["M9", 372.160, 66.000], ["M9", 372.160, 70.000], ["M9", 372.160, 74.000], ["M9", 372.160, 78.000], ["M9", 372.160, 102.000], ["M9", 372.160, 106.000], ["M9", 372.160, 110.000], ["M9", 372.160, 114.000], ["M9", 372.160, 118.000], ["M9", 372.160, 142.000], ["M9", 372.160, 146.000], ["M9", 372.160, 150.000], ["M9", 372.160, 154.000], ["M9", 372.160, 158.000], ["M9", 372.160, 182.000], ["M9", 372.160, 186.000], ["M9", 372.160, 190.000], ["M9", 372.160, 194.000], ["M9", 372.160, 198.000], ["M9", 372.160, 222.000], ["M9", 372.160, 226.000], ["M9", 372.160, 230.000], ["M9", 372.160, 234.000], ["M9", 372.160, 238.000], ["M9", 372.160, 262.000], ["M9", 372.160, 266.000], ["M9", 372.160, 270.000], ["M9", 372.160, 274.000], ["M9", 372.160, 278.000], ["M9", 412.160, 22.000], ["M9", 412.160, 26.000], ["M9", 412.160, 30.000], ["M9", 412.160, 34.000], ["M9", 412.160, 38.000], ["M9", 412.160, 62.000], ["M9", 412.160, 66.000], ["M9", 412.160, 70.000], ["M9", 412.160, 74.000], ["M9", 412.160, 78.000], ["M9", 412.160, 102.000], ["M9", 412.160, 106.000], ["M9", 412.160, 110.000], ["M9", 412.160, 114.000], ["M9", 412.160, 118.000], ["M9", 412.160, 142.000], ["M9", 412.160, 146.000], ["M9", 412.160, 150.000], ["M9", 412.160, 154.000], ["M9", 412.160, 158.000], ["M9", 412.160, 182.000], ["M9", 412.160, 186.000], ["M9", 412.160, 190.000], ["M9", 412.160, 194.000], ["M9", 412.160, 198.000], ["M9", 412.160, 222.000], ["M9", 412.160, 226.000], ["M9", 412.160, 230.000], ["M9", 412.160, 234.000], ["M9", 412.160, 238.000], ["M9", 412.160, 262.000], ["M9", 412.160, 266.000], ["M9", 412.160, 270.000], ["M9", 412.160, 274.000], ["M9", 412.160, 278.000], ["M9", 452.160, 22.000], ["M9", 452.160, 26.000], ["M9", 452.160, 30.000], ["M9", 452.160, 34.000], ["M9", 452.160, 38.000], ["M9", 452.160, 62.000], ["M9", 452.160, 66.000], ["M9", 452.160, 70.000], ["M9", 452.160, 74.000], ["M9", 452.160, 78.000], ["M9", 452.160, 102.000], ["M9", 452.160, 106.000], ["M9", 452.160, 110.000], ["M9", 452.160, 114.000], ["M9", 452.160, 118.000], ["M9", 452.160, 142.000], ["M9", 452.160, 146.000], ["M9", 452.160, 150.000], ["M9", 452.160, 154.000], ["M9", 452.160, 158.000], ["M9", 452.160, 182.000], ["M9", 452.160, 186.000], ["M9", 452.160, 190.000], ["M9", 452.160, 194.000], ["M9", 452.160, 198.000], ["M9", 452.160, 222.000], ["M9", 452.160, 226.000], ["M9", 452.160, 230.000], ["M9", 452.160, 234.000], ["M9", 452.160, 238.000], ["M9", 452.160, 262.000], ["M9", 452.160, 266.000], ["M9", 452.160, 270.000], ["M9", 452.160, 274.000], ["M9", 452.160, 278.000], ["M9", 492.160, 22.000], ["M9", 492.160, 26.000], ["M9", 492.160, 30.000], ["M9", 492.160, 34.000], ["M9", 492.160, 38.000], ["M9", 492.160, 62.000], ["M9", 492.160, 66.000], ["M9", 492.160, 70.000], ["M9", 492.160, 74.000], ["M9", 492.160, 78.000], ["M9", 492.160, 102.000], ["M9", 492.160, 106.000], ["M9", 492.160, 110.000], ["M9", 492.160, 114.000], ["M9", 492.160, 118.000], ["M9", 492.160, 142.000], ["M9", 492.160, 146.000], ["M9", 492.160, 150.000], ["M9", 492.160, 154.000], ["M9", 492.160, 158.000], ["M9", 492.160, 182.000], ["M9", 492.160, 186.000], ["M9", 492.160, 190.000], ["M9", 492.160, 194.000], ["M9", 492.160, 198.000], ["M9", 492.160, 222.000], ["M9", 492.160, 226.000], ["M9", 492.160, 230.000], ["M9", 492.160, 234.000], ["M9", 492.160, 238.000], ["M9", 492.160, 262.000], ["M9", 492.160, 266.000], ["M9", 492.160, 270.000], ["M9", 492.160, 274.000], ["M9", 492.160, 278.000], ["M9", 532.160, 22.000], ["M9", 532.160, 26.000], ["M9", 532.160, 30.000], ["M9", 532.160, 34.000], ["M9", 532.160, 38.000], ["M9", 532.160, 62.000], ["M9", 532.160, 66.000], ["M9", 532.160, 70.000], ["M9", 532.160, 74.000], ["M9", 532.160, 78.000], ["M9", 532.160, 102.000], ["M9", 532.160, 106.000], ["M9", 532.160, 110.000], ["M9", 532.160, 114.000], ["M9", 532.160, 118.000], ["M9", 532.160, 142.000], ["M9", 532.160, 146.000], ["M9", 532.160, 150.000], ["M9", 532.160, 154.000], ["M9", 532.160, 158.000], ["M9", 532.160, 182.000], ["M9", 532.160, 186.000], ["M9", 532.160, 190.000], ["M9", 532.160, 194.000], ["M9", 532.160, 198.000], ["M9", 532.160, 222.000], ["M9", 532.160, 226.000], ["M9", 532.160, 230.000], ["M9", 532.160, 234.000], ["M9", 532.160, 238.000], ["M9", 532.160, 262.000], ["M9", 532.160, 266.000], ["M9", 532.160, 270.000], ["M9", 532.160, 274.000], ["M9", 532.160, 278.000], ["M9", 572.160, 22.000], ["M9", 572.160, 26.000], ["M9", 572.160, 30.000], ["M9", 572.160, 34.000], ["M9", 572.160, 38.000], ["M9", 572.160, 62.000], ["M9", 572.160, 66.000], ["M9", 572.160, 70.000], ["M9", 572.160, 74.000], ["M9", 572.160, 78.000], ["M9", 572.160, 102.000], ["M9", 572.160, 106.000], ["M9", 572.160, 110.000], ["M9", 572.160, 114.000], ["M9", 572.160, 118.000], ["M9", 572.160, 142.000], ["M9", 572.160, 146.000], ["M9", 572.160, 150.000], ["M9", 572.160, 154.000], ["M9", 572.160, 158.000], ["M9", 572.160, 182.000], ["M9", 572.160, 186.000], ["M9", 572.160, 190.000], ["M9", 572.160, 194.000], ["M9", 572.160, 198.000], ["M9", 572.160, 222.000], ["M9", 572.160, 226.000], ["M9", 572.160, 230.000], ["M9", 572.160, 234.000], ["M9", 572.160, 238.000], ["M9", 572.160, 262.000], ["M9", 572.160, 266.000], ["M9", 572.160, 270.000], ["M9", 572.160, 274.000], ["M9", 572.160, 278.000], ["M9", 612.160, 22.000], ["M9", 612.160, 26.000], ["M9", 612.160, 30.000], ["M9", 612.160, 34.000], ["M9", 612.160, 38.000], ["M9", 612.160, 62.000], ["M9", 612.160, 66.000], ["M9", 612.160, 70.000], ["M9", 612.160, 74.000], ["M9", 612.160, 78.000], ["M9", 612.160, 102.000], ["M9", 612.160, 106.000], ["M9", 612.160, 110.000], ["M9", 612.160, 114.000], ["M9", 612.160, 118.000], ["M9", 612.160, 142.000], ["M9", 612.160, 146.000], ["M9", 612.160, 150.000], ["M9", 612.160, 154.000], ["M9", 612.160, 158.000], ["M9", 612.160, 182.000], ["M9", 612.160, 186.000], ["M9", 612.160, 190.000], ["M9", 612.160, 194.000], ["M9", 612.160, 198.000], ["M9", 612.160, 222.000], ["M9", 612.160, 226.000], ["M9", 612.160, 230.000], ["M9", 612.160, 234.000], ["M9", 612.160, 238.000], ["M9", 612.160, 262.000], ["M9", 612.160, 266.000], ["M9", 612.160, 270.000], ["M9", 612.160, 274.000], ["M9", 612.160, 278.000], ["M9", 652.160, 22.000], ["M9", 652.160, 26.000], ["M9", 652.160, 30.000], ["M9", 652.160, 34.000], ["M9", 652.160, 38.000], ["M9", 652.160, 62.000], ["M9", 652.160, 66.000], ["M9", 652.160, 70.000], ["M9", 652.160, 74.000], ["M9", 652.160, 78.000], ["M9", 652.160, 102.000], ["M9", 652.160, 106.000], ["M9", 652.160, 110.000], ["M9", 652.160, 114.000], ["M9", 652.160, 118.000], ["M9", 652.160, 142.000], ["M9", 652.160, 146.000], ["M9", 652.160, 150.000], ["M9", 652.160, 154.000], ["M9", 652.160, 158.000], ["M9", 652.160, 182.000], ["M9", 652.160, 186.000], ["M9", 652.160, 190.000], ["M9", 652.160, 194.000], ["M9", 652.160, 198.000], ["M9", 652.160, 222.000], ["M9", 652.160, 226.000], ["M9", 652.160, 230.000], ["M9", 652.160, 234.000], ["M9", 652.160, 238.000], ["M9", 652.160, 262.000], ["M9", 652.160, 266.000], ["M9", 652.160, 270.000], ["M9", 652.160, 274.000], ["M9", 652.160, 278.000], ["M9", 692.160, 22.000], ["M9", 692.160, 26.000], ["M9", 692.160, 30.000], ["M9", 692.160, 34.000], ["M9", 692.160, 38.000], ["M9", 692.160, 62.000], ["M9", 692.160, 66.000], ["M9", 692.160, 70.000], ["M9", 692.160, 74.000], ["M9", 692.160, 78.000], ["M9", 692.160, 102.000], ["M9", 692.160, 106.000], ["M9", 692.160, 110.000], ["M9", 692.160, 114.000], ["M9", 692.160, 118.000], ["M9", 692.160, 142.000], ["M9", 692.160, 146.000], ["M9", 692.160, 150.000], ["M9", 692.160, 154.000], ["M9", 692.160, 158.000], ["M9", 692.160, 182.000], ["M9", 692.160, 186.000], ["M9", 692.160, 190.000], ["M9", 692.160, 194.000], ["M9", 692.160, 198.000], ["M9", 692.160, 222.000], ["M9", 692.160, 226.000], ["M9", 692.160, 230.000], ["M9", 692.160, 234.000], ["M9", 692.160, 238.000], ["M9", 692.160, 262.000], ["M9", 692.160, 266.000], ["M9", 692.160, 270.000], ["M9", 692.160, 274.000], ["M9", 692.160, 278.000], ["M9", 732.160, 22.000], ["M9", 732.160, 26.000], ["M9", 732.160, 30.000], ["M9", 732.160, 34.000], ["M9", 732.160, 38.000], ["M9", 732.160, 62.000], ["M9", 732.160, 66.000], ["M9", 732.160, 70.000], ["M9", 732.160, 74.000], ["M9", 732.160, 78.000], ["M9", 732.160, 102.000], ["M9", 732.160, 106.000], ["M9", 732.160, 110.000], ["M9", 732.160, 114.000], ["M9", 732.160, 118.000], ["M9", 732.160, 142.000], ["M9", 732.160, 146.000], ["M9", 732.160, 150.000], ["M9", 732.160, 154.000], ["M9", 732.160, 158.000], ["M9", 732.160, 182.000], ["M9", 732.160, 186.000], ["M9", 732.160, 190.000], ["M9", 732.160, 194.000], ["M9", 732.160, 198.000], ["M9", 732.160, 222.000], ["M9", 732.160, 226.000], ["M9", 732.160, 230.000], ["M9", 732.160, 234.000], ["M9", 732.160, 238.000], ["M9", 732.160, 262.000], ["M9", 732.160, 266.000], ["M9", 732.160, 270.000], ["M9", 732.160, 274.000], ["M9", 732.160, 278.000], ["M9", 772.160, 22.000], ["M9", 772.160, 26.000], ["M9", 772.160, 30.000], ["M9", 772.160, 34.000], ["M9", 772.160, 38.000], ["M9", 772.160, 62.000], ["M9", 772.160, 66.000], ["M9", 772.160, 70.000], ["M9", 772.160, 74.000], ["M9", 772.160, 78.000], ["M9", 772.160, 102.000], ["M9", 772.160, 106.000], ["M9", 772.160, 110.000], ["M9", 772.160, 114.000], ["M9", 772.160, 118.000], ["M9", 772.160, 142.000], ["M9", 772.160, 146.000], ["M9", 772.160, 150.000], ["M9", 772.160, 154.000], ["M9", 772.160, 158.000], ["M9", 772.160, 182.000], ["M9", 772.160, 186.000], ["M9", 772.160, 190.000], ["M9", 772.160, 194.000], ["M9", 772.160, 198.000], ["M9", 772.160, 222.000], ["M9", 772.160, 226.000], ["M9", 772.160, 230.000], ["M9", 772.160, 234.000], ["M9", 772.160, 238.000], ["M9", 772.160, 262.000], ["M9", 772.160, 266.000], ["M9", 772.160, 270.000], ["M9", 772.160, 274.000], ["M9", 772.160, 278.000], ["M9", 812.160, 22.000], ["M9", 812.160, 26.000], ["M9", 812.160, 30.000], ["M9", 812.160, 34.000], ["M9", 812.160, 38.000], ["M9", 812.160, 62.000], ["M9", 812.160, 66.000], ["M9", 812.160, 70.000], ["M9", 812.160, 74.000], ["M9", 812.160, 78.000], ["M9", 812.160, 102.000], ["M9", 812.160, 106.000], ["M9", 812.160, 110.000], ["M9", 812.160, 114.000], ["M9", 812.160, 118.000], ["M9", 812.160, 142.000], ["M9", 812.160, 146.000], ["M9", 812.160, 150.000], ["M9", 812.160, 154.000], ["M9", 812.160, 158.000], ["M9", 812.160, 182.000], ["M9", 812.160, 186.000], ["M9", 812.160, 190.000], ["M9", 812.160, 194.000], ["M9", 812.160, 198.000], ["M9", 812.160, 222.000], ["M9", 812.160, 226.000], ["M9", 812.160, 230.000], ["M9", 812.160, 234.000], ["M9", 812.160, 238.000], ["M9", 812.160, 262.000], ["M9", 812.160, 266.000], ["M9", 812.160, 270.000], ["M9", 812.160, 274.000], ["M9", 812.160, 278.000], ["M9", 852.160, 22.000], ["M9", 852.160, 26.000], ["M9", 852.160, 30.000], ["M9", 852.160, 34.000], ["M9", 852.160, 38.000], ["M9", 852.160, 62.000], ["M9", 852.160, 66.000], ["M9", 852.160, 70.000], ["M9", 852.160, 74.000], ["M9", 852.160, 78.000], ["M9", 852.160, 102.000], ["M9", 852.160, 106.000], ["M9", 852.160, 110.000], ["M9", 852.160, 114.000], ["M9", 852.160, 118.000], ["M9", 852.160, 142.000], ["M9", 852.160, 146.000], ["M9", 852.160, 150.000], ["M9", 852.160, 154.000], ["M9", 852.160, 158.000], ["M9", 852.160, 182.000], ["M9", 852.160, 186.000], ["M9", 852.160, 190.000], ["M9", 852.160, 194.000], ["M9", 852.160, 198.000], ["M9", 852.160, 222.000], ["M9", 852.160, 226.000], ["M9", 852.160, 230.000], ["M9", 852.160, 234.000], ["M9", 852.160, 238.000], ["M9", 852.160, 262.000], ["M9", 852.160, 266.000], ["M9", 852.160, 270.000], ["M9", 852.160, 274.000], ["M9", 852.160, 278.000], ["M9", 892.160, 22.000], ["M9", 892.160, 26.000], ["M9", 892.160, 30.000], ["M9", 892.160, 34.000], ["M9", 892.160, 38.000], ["M9", 892.160, 62.000], ["M9", 892.160, 66.000], ["M9", 892.160, 70.000], ["M9", 892.160, 74.000], ["M9", 892.160, 78.000], ["M9", 892.160, 102.000], ["M9", 892.160, 106.000], ["M9", 892.160, 110.000], ["M9", 892.160, 114.000], ["M9", 892.160, 118.000], ["M9", 892.160, 142.000], ["M9", 892.160, 146.000], ["M9", 892.160, 150.000], ["M9", 892.160, 154.000], ["M9", 892.160, 158.000], ["M9", 892.160, 182.000], ["M9", 892.160, 186.000], ["M9", 892.160, 190.000], ["M9", 892.160, 194.000], ["M9", 892.160, 198.000], ["M9", 892.160, 222.000], ["M9", 892.160, 226.000], ["M9", 892.160, 230.000], ["M9", 892.160, 234.000], ["M9", 892.160, 238.000], ["M9", 892.160, 262.000], ["M9", 892.160, 266.000], ["M9", 892.160, 270.000], ["M9", 892.160, 274.000], ["M9", 892.160, 278.000], ["M9", 932.160, 22.000], ["M9", 932.160, 26.000], ["M9", 932.160, 30.000], ["M9", 932.160, 34.000], ["M9", 932.160, 38.000], ["M9", 932.160, 62.000], ["M9", 932.160, 66.000], ["M9", 932.160, 70.000], ["M9", 932.160, 74.000], ["M9", 932.160, 78.000], ["M9", 932.160, 102.000], ["M9", 932.160, 106.000], ["M9", 932.160, 110.000], ["M9", 932.160, 114.000], ["M9", 932.160, 118.000], ["M9", 932.160, 142.000], ["M9", 932.160, 146.000], ["M9", 932.160, 150.000], ["M9", 932.160, 154.000], ["M9", 932.160, 158.000], ["M9", 932.160, 182.000], ["M9", 932.160, 186.000], ["M9", 932.160, 190.000], ["M9", 932.160, 194.000], ["M9", 932.160, 198.000], ["M9", 932.160, 222.000], ["M9", 932.160, 226.000], ["M9", 932.160, 230.000], ["M9", 932.160, 234.000], ["M9", 932.160, 238.000], ["M9", 932.160, 262.000], ["M9", 932.160, 266.000], ["M9", 932.160, 270.000], ["M9", 932.160, 274.000], ["M9", 932.160, 278.000]]
