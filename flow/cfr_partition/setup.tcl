# cfr_partition settings, by stage

# hardened blocks inside this level
set black_boxes {}

# constraints
set constraint_files {constraints/cfr_partition.sdc constraints/cfr_partition_scan.sdc}
set signoff_period 980
set repair_period 941

# Cells kept from repair. SLVT stays out until timing needs it, to keep its
# share under the specification's 35%.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
set tap_cell TAPCELL_ASAP7_75t_R

# Floorplan. The outline is fixed from the routed partition of r08: 10,932
# um2 of cells and 1,639 um2 of SRAMs at 52% give 24,175 um2, so the core is
# 97.20 x 246.24 um (45 and 114 steps of 2.16 um, 1 : 2.53, 52.5%).
# core_size {} sizes the core from the netlist's area instead.
set core_size {97.20 246.24}
set core_utilization 0.52
set core_aspect 2.5
set core_margin 2.16
set north_band_share 0.25
set macro_halo 2.16
set macro_gap 2.16

# pins
set sample_pin_layer M5
set spine_pin_layers {M4 M6}
set spine_pin_pitch 0.096
set spine_ports {clk rst_n req_valid req_mag gnt_valid rel_count ctl_valid ctl_write ctl_addr ctl_wdata ctl_done ctl_rvalid ctl_rdata scan_en scan_in scan_out}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_enable_port scan_en
set scan_chains 8

# placement
set place_density 0.62

# Analysis corners from the clock tree on. The slow corner sets setup and
# the fast corner most hold repair.
set analysis_corners {slow fast}

# Clock tree. LVT buffers, the flavour of the flops, on M5 wire estimates
# (19 ohm/um against the platform's 51).
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# Hold margins in ps. Flat timing over both levels reads block hold a few
# ps worse than the block alone, and the spine crossings have about 8 ps
# to spare at the top, so port paths get a larger margin of their own.
set hold_margin 5
set port_hold_margin 15

# Global routing capacity held back on each layer. With 0.25 everywhere,
# global route put 32% and 40% on M2 and M3 and under 11% on M4 to M6, and
# detailed route then stalled in M2 and M3. Holding more of M2 and M3 back
# moves demand to M4 and M5 with no overflow (run record r06).
set routing_adjustments {M2 0.6 M3 0.5 M4 0.15 M5 0.15 M6 0.15}

# finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
