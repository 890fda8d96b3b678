# cfr_top settings, by stage

# hardened blocks inside this level
set black_boxes {cfr_partition}

# constraints
set constraint_files {constraints/cfr_top.sdc constraints/cfr_top_scan.sdc}
set signoff_period 980
set repair_period 941

# cells kept from repair, as in the partition
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_enable_port scan_en
