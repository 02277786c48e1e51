# Layout settings of the partition, by stage

set ::flow(top) ce_antenna
set ::flow(partition_views) {}
set ::flow(macro_lefs) $::kit(macro_lefs)
set ::flow(macro_gds) {}

# floorplan
set ::flow(utilization) 0.53
# placed, with port buffers and repair
set ::flow(utilization_max) 0.60
set ::flow(aspect) [expr {5.0 / 3.0}]
set ::flow(core_margin) 1.08
# The core of release 1.1 stays while the placed count is within 2% of its
# 48,743 cells, so that the outline at the top and in the hand-off does not
# move.
set ::flow(core_size) {117.072 195.480}
set ::flow(sram_master) fakeram_256x64
# SRAM rows: edge, instances, orientation
set ::flow(sram_rows) {
    north *_g0_* MX
    south *_g1_* R0
}
set ::flow(sram_halo) 2.0
set ::flow(sram_channel) 6.0
set ::flow(pin_edge) west
set ::flow(pin_layer) M4
set ::flow(pin_pitch) 0.384
set ::flow(pin_length) 0.240
set ::flow(pin_corner_space) 2.0
set ::flow(tap_distance) 25

# power grid
set ::flow(supply_pin_layer) M6
set ::flow(rail_pitch) 0.54
# M5 straps at half the M6 pitch. At 5.4 um the rails that end at an SRAM
# halo were fed from up to 5 um away, and a clock buffer there dropped 0.59%.
set ::flow(m5_strap) {width 0.12 spacing 0.072 pitch 2.7 offset 0.300}
# The M6 pitch is a whole number of M4 and M6 tracks (112 and 84), so a
# partition moved by a multiple of it keeps its pins on the top's tracks.
set ::flow(m6_strap) {width 0.288 spacing 0.096 pitch 5.376 offset 0.513}

# placement
set ::flow(place_density) 0.62
set ::flow(port_buffer) BUFx4_ASAP7_75t_R

# spare cells
# One group at each point of a grid over every area of rows, so that any
# cell has a group within about 15 um.
set ::flow(spare_pitch) 20.0

# scan
set ::flow(scan_chain_bits) {clk {0 1 2 3 4 5 6 7}}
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
set ::flow(tree_buffers) {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set ::flow(tree_root) BUFx24_ASAP7_75t_L
set ::flow(tree_max_skew) 30

# timing repair, in ps
set ::flow(slvt_share) 0.25
set ::flow(setup_margin) 0
# The SRAM write data lose up to 8 ps of hold from the global route to the
# routed wires, and flat timing reads hold inside a block a few ps worse
# than the block alone, so the repair aims well past zero.
set ::flow(hold_margin) 20
# Shift paths, from QN to the next SI under one clock leaf, change by a few
# ps from the estimate to the routed wires, and the ECO after routing
# mends the rest.
set ::flow(hold_margin_shift) 8

# routing
set ::flow(signal_layers) M2-M6
set ::flow(clock_layers) M4-M6
set ::flow(layer_adjustment) 0.25

# ECO after routing, in ps: it runs only where the extracted wires leave
# less than this, and repairs to it.
set ::flow(eco_setup_margin) 5
set ::flow(eco_hold_margin) 5
