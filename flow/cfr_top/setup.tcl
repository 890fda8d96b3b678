# cfr_top settings, by stage

# hardened blocks inside this level
set black_boxes {cfr_partition}

# constraints
set constraint_files {constraints/cfr_top.sdc constraints/cfr_top_scan.sdc}
set signoff_period 980
set repair_period 941

# cells kept from repair, as in the partition
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
set tap_cell TAPCELL_ASAP7_75t_R

# Floorplan, in um from the die edge. The partition outline comes from its
# LEF, and each size below is moved to the nearest value that keeps every
# partition copy on the site, row and pin track grids.
set core_margin 2.16
set west_margin 20
set east_margin 5
set channel_width 10
set channel_limit 12
set spine_width 40
set strip_height 25
set partition_halo_y 2.16
set mirrored_partitions {4 5 6 7}

# pins
set sample_pin_layer M5
set west_pin_layers {M4 M6}
set west_pin_pitch 0.192
set clock_pin_layer M5

# power grid
set strap_layers {M7 M8 M9}
set bump_pitch 50
set bump_layer M9

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan: the top's own flops go on the last chains
set scan_enable_port scan_en
set scan_first_chain 16
set scan_chains 4

# placement
set place_density 0.60
