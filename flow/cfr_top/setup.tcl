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
# A 50 um bump pitch gave 3.75% and 4.12% of static drop (r14) against the
# top's 2.0%.
set bump_pitch 40
set bump_pad 16
set bump_point_step 4
set bump_layer M9
set strap_width_m7 0.544
set strap_width_m8 1.9
# distance of each partition's centre VSS straps from its centre VDD strap
set centre_strap_gap 1.2

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# Global routing capacity held back on each layer from the clock tree on.
# Over the partitions only M7 is free, so the strips, channels and spine
# carry every horizontal wire.
set routing_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# scan: the top's own flops go on the last chains
set scan_enable_port scan_en
set scan_first_chain 16
# scan_en tree, from the loads up: at most this many loads on each buffer
# of a level, and its cell
set scan_enable_tree {20 BUFx4f_ASAP7_75t_R 12 BUFx8_ASAP7_75t_R 12 BUFx12f_ASAP7_75t_R}
set scan_chains 4

# Chains 8g + j run through chain j of partitions 4g to 4g + 3, so six of
# the eight partitions pass each of their eight chains on to a neighbour.
set scan_lockup_cell DLLx1_ASAP7_75t_R
set partition_chain_hops 48

# placement
set place_density 0.60

# Analysis corners from the clock tree on. Sign-off times the typical
# corner too, and r15 missed hold there on 490 up-converter inputs, so the
# tree and global-route repairs see all three.
set analysis_corners {slow typical fast}

# Clock tree, as in the partition: LVT buffers on M5 wire estimates
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# The partitions' clk pins get a tree of their own, with a repeater at
# least every tree_span um. Alone on the placed r10 top, with M5 wire, a
# tree of BUFx12 reached the pins at 442 ps (slow) and 289 ps (fast), of
# BUFx16f 383 and 270, and of SLVT BUFx16f at 150 um 332 and 251. Every
# top register waits for the partitions' insertion on top of this, so the
# tree's delay is latency that the derates act on twice at each port.
set partition_tree_buffer BUFx16f_ASAP7_75t_SL
set tree_span 150

# Clock trunks up the spine, one repeater per trunk_span um at least.
# Register trunks are lengthened by up to trunk_limit buffers to meet the
# partitions' insertion, timed against a trial with trunk_trial more. The
# insertion grows by 1.55 times from the fast corner to the slow one, and
# a chain of LVT BUFx4 by 1.72 (SLVT 1.62), so the SLVT buffer leaves the
# top registers nearer the partitions' at both corners.
set trunk_buffer BUFx4_ASAP7_75t_SL
set trunk_span 60
set trunk_trial 10
set trunk_limit 60
set port_clock_window 30

# A upc input path has no pessimism removal against its reference
# register. With the input registers balanced to the partitions, one of
# them came 23 ps after that register (fast) and lacked 72 ps of hold,
# where two hold buffers would break its setup. So the input registers
# are clocked early and the dpd output registers late by this much,
# within the window. The hold that this takes from the paths between
# those registers and the partitions is repaired there, where a whole
# cycle is free for it.
set port_register_skew 12

# Port register feeds, as in the partition: BUFx12, no driver of a feed
# drives more than port_feed_span um of wire.
set port_feed_buffer BUFx12_ASAP7_75t_L
set port_feed_span 60

# Hold margin in ps, for the change from estimated to extracted wires. The
# partition repairs its port paths to 20 ps on estimated wires; routed,
# they keep at least 32 ps at its outputs and 10 ps at its inputs at FF
# (scan_in into a chain head), and its views carry that. The crossings get
# the top's 10 ps and no more, and the top's own ports are timed here as
# sign-off times them.
set hold_margin 10

# Each upc and dpd path needs about one hold buffer, because its budget
# counts from a reference register whose clock path gets no pessimism
# removal against the port register's, so the 5% derates apply to the
# whole latency on both sides. Hold repair may therefore use the kit's
# hold buffers, which the platform's *xp* pattern bars with the weak
# cells, and add buffers up to 40% of the instances rather than 20%.
# Repair took one buffer for all its work here, so only HB4xp67_L is
# left to it. Given the RVT hold buffers too, it put one HB4xp67_R on
# each upc path, 131 ps at the slow corner, which left the path 26 ps
# short of setup at the repair period (a upc path has about 105 ps of
# setup slack before repair). Given only the LVT ones, it took BUFx2_R,
# 11 ps at the fast corner, and ran out after 10,178 of them.
set hold_buffer_cells {*/HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# At global route a second pass with the smallest hold buffer tops up the
# paths where another HB4 would break setup: after the tree stage a upc
# path with one HB4 still lacked up to 19 ps of hold at the fast corner.
set hold_topup_cells {*/HB1xp67_ASAP7_75t_L}

# Setup slack in ps that a delay cell of the global-route hold ladder
# leaves on its path, at the sign-off period on global-route estimates
set ladder_setup_margin 5.0

# Slew and capacitance margins of the global-route repair, in percent.
# With 15, r18's sign-off still found 5 pins over the 320 ps limit at SS
# (worst 360 ps, 12% over; 272 ps was the repair's target).
set design_slew_margin 25
set design_cap_margin 10

# finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
