# cfr_partition: the hardened partition, placed eight times in cfr_top
include = "signoff/cfr_partition.limits.toml"
design = "designs/cfr_partition.json"
patience = 3

[files]
synth = "build/cfr_partition/synth.v"
odb = "build/cfr_partition/final.odb"
gds = "build/cfr_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfr_partition.sdc", "constraints/cfr_partition_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_partition.sdc", "constraints/cfr_partition_scan.sdc"]

# Port budgets, from the top's wire lengths. Sample ports meet the strip
# registers right above and below the partition, and the spine ports run up
# to about 330 um to the spine, so they get the larger share.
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
