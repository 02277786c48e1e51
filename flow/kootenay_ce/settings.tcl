# Layout settings of the top, by stage

set ::flow(top) kootenay_ce
set partition_build [env_or PARTITION_DIR [file join $::flow_root build ce_antenna]]
set ::flow(partition_master) ce_antenna
set ::flow(partition_lef) [file join $partition_build ce_antenna.lef]
set ::flow(partition_gds) [file join $partition_build final.gds]
set ::flow(partition_views) [list [file join $partition_build ce_antenna_%s.lib]]
set ::flow(partition_latency) [file join $partition_build ce_antenna_%s.latency]
set ::flow(macro_lefs) [list $::flow(partition_lef)]
set ::flow(macro_gds) [list $::flow(partition_gds)]

# floorplan
# The partitions, in name order (u_ant0 to u_ant3), take these places. West
# instances are mirrored so that every pin edge faces the spine.
set ::flow(partition_places) {
    north west MY
    north east R0
    south west MY
    south east R0
}
set ::flow(core_margin) 1.08
set ::flow(spine_width) 30.0
set ::flow(spine_gap) 2.0
set ::flow(band_height) 10.0
set ::flow(channel_min) 4.6
set ::flow(channel_max) 10.0
set ::flow(partition_halo) {2.0 0.5}
set ::flow(tap_distance) 25
set ::flow(sram_master) fakeram_256x64

# The LLR pipeline takes the east channel under the LLR column, and the ring
# master sits in the spine at the channel's mouth: name, instances, place.
# In the channel the ring master and its wires crowded the mouth, at either
# end of it. Over the whole channel the LLR pipeline's gate enable from
# llr_in_valid went to the spine end, 60 um from its clock gate, and that
# path met setup by half a picosecond.
set ::flow(ring_master_height) 30.0
set ::flow(llr_region_width) 80.0
set ::flow(regions) {
    llr_pipe u_llr_pipe* llr_column
    ring_master u_ring_master* spine_at_channel
}

# ports: edge, layers, pitch, anchor, direction from the anchor, names
# The wide groups take two layers in turn, which halves their spread along
# the bands.
set ::flow(pin_groups) {
    north {M5 M7} 0.192 spine_east_edge down {hreq_valid hreq_index[*] hword_valid hword_ready hword_data[*]}
    north M7 0.320 llr_column centre {llr_in_valid llr_in_data[*]}
    south M5 0.192 spine centre {clk}
    south {M5 M7} 0.192 spine_west down {fft_sym_start fft_seed[*] fft_valid[*] fft_data[*]}
    south {M5 M7} 0.192 spine_east up {rst_n scan_en scan_mode scan_in[*] scan_out[*]}
    south M7 0.320 llr_column centre {llr_out_valid llr_out_data[*]}
    east {M4 M6} 0.096 east_channel centre {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
}
set ::flow(pin_length) 0.240

# power grid
set ::flow(supply_pin_layer) M9
set ::flow(rail_pitch) 0.54
set ::flow(m5_strap) {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set ::flow(m7_strap) {width 0.544 spacing 0.4 pitch 16.0}
set ::flow(m8_strap) {width 0.288 spacing 0.096}
# The stacks from the M5 straps lay M6 pads as tall as a wide M8 strap, and
# the deck allows M6 at most 0.64 um across, so these straps are 0.6 um.
# Wide M8 wires keep 1 um from their neighbours.
set ::flow(m8_wide) {width 0.6 spacing 1.0}
set ::flow(m9_width) 1.6
# Seven pairs of M9 straps to a bump pitch, so that every pad lies over
# three straps of its own net.
set ::flow(m9_pairs) 7

# bumps
# VDD and VSS each on a 50 um grid, the VSS grid half a pitch off in x and y.
# Each bump feeds its net's M9 straps under its pad, at these heights from
# the pad's centre.
set ::flow(bump_pitch) 50.0
set ::flow(bump_pad) 16.0
set ::flow(bump_feeds) {-6.0 0.0 6.0}

# placement
set ::flow(place_density) 0.55
# The LLR legs cross a partition on M7 and get no repair buffers.
set ::flow(held_ports) {llr_in_* llr_out_*}
set ::flow(port_buffer) BUFx4_ASAP7_75t_R

# spare cells
# One group at each point of a grid over every area of rows, so that any
# cell has a group within about 15 um.
set ::flow(spare_pitch) 20.0

# scan
set ::flow(scan_chain_bits) {clk {32 33 34} ring_clk {35}}
set ::flow(scan_band) 10.0
set ::flow(scan_out_buffer) BUFx2_ASAP7_75t_R
set ::flow(scan_in) {scan_in[%d]}
set ::flow(scan_out) {scan_out[%d]}
set ::flow(scan_enable) scan_en
# ports that the modes hold by case analysis
set ::flow(mode_ports) {scan_en scan_mode}
set ::flow(scan_exclude) {spare_*}

# clock tree
set ::flow(clock_port) clk
set ::flow(sram_clock_pin) clk
set ::flow(clock_trunk_buffer) BUFx16f_ASAP7_75t_L
set ::flow(clock_trunk_step) 60.0
set ::flow(tree_buffers) {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set ::flow(tree_root) BUFx24_ASAP7_75t_L
set ::flow(tree_max_skew) 30
# cell, the partitions' lag behind the top's registers (ps) to aim at after
# the tree, and the most buffers. The lag grows by 11 to 18 ps from the tree
# to the routed layout (runs 13 and 14), so the aim is a lead of 15 ps.
set ::flow(partition_clock_delay) {BUFx4_ASAP7_75t_L -15 3}

# timing repair, in ps
set ::flow(slvt_share) 0.25
set ::flow(setup_margin) 20
set ::flow(hold_margin) 15
# Shift paths, from QN to the next SI under one clock leaf, change by a few
# ps from the estimate to the routed wires, and the ECO after routing
# mends the rest.
set ::flow(hold_margin_shift) 8
# Paths that the top's own registers launch moved by -0.5 ps from the
# estimate to the routed wires in release 1.1, and those from the ports
# by -7.3 ps, so only the ports keep the larger margin.
set ::flow(hold_margin_internal) 8

# routing
set ::flow(signal_layers) M2-M7
set ::flow(clock_layers) M4-M7
set ::flow(layer_adjustment) 0.15

# ECO after routing, in ps: it runs only where the extracted wires leave
# less than this, and repairs to it.
set ::flow(eco_setup_margin) 5
set ::flow(eco_hold_margin) 5
