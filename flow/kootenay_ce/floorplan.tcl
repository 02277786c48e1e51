# Top floorplan: four partitions around the spine, bands, channels and ports
#
# The partitions stand in two columns on either side of a spine, with bands
# along the north and south edges. The channel between the north and south
# rows is the least that makes their north-south pitch a whole number of the
# partitions' M6 strap pitch, so that one pattern of M8 straps lands on the
# supply pins of both rows. The LLR pipeline fills the east channel, the
# ring master sits in the spine at the channel's mouth, and the ports face
# their partners: the detector north, the FFT south and the ring east.

source [file join [file dirname [info script]] .. common procs.tcl]
source [file join [file dirname [info script]] .. common floorplan_procs.tcl]

read_lef $::kit(tech_lef)
foreach lef [concat $::kit(cell_lefs) $::flow(macro_lefs)] {
    read_lef $lef
}
read_libraries SS
read_verilog [env_or NETLIST [file join $::build synth.v]]
link_design $::flow(top)
run_hook floorplan

# partition size and supply pitch from its abstract
set master [[ord::get_db] findMaster $::flow(partition_master)]
set width [to_microns [$master getWidth]]
set height [to_microns [$master getHeight]]
set strap_pitch [supply_pin_pitch $master VDD]
puts [format "partition: %.3f x %.3f um, M6 supply pitch %.3f um" $width $height $strap_pitch]

# rows of partitions
set pitch [expr {ceil(($height + $::flow(channel_min)) / $strap_pitch - 1e-9) * $strap_pitch}]
set channel [expr {$pitch - $height}]
if {$channel > $::flow(channel_max)} {
    error [format "channel of %.3f um, over the %.1f um allowed" $channel $::flow(channel_max)]
}
set gap $::flow(spine_gap)
set spine $::flow(spine_width)
set band $::flow(band_height)

# The grid stays a margin inside the die, so that its only pins are on M9.
set margin $::flow(core_margin)
set core_width [snap_up [expr {2 * $width + 2 * $gap + $spine}] $::kit(site_width)]
set south_y [snap_up [expr {$margin + $band}] [layer_pitch M4]]
set north_y [expr {$south_y + $pitch}]
set core_height [snap_up [expr {$north_y + $height + $band - $margin}] [expr {2 * $::kit(row_height)}]]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die %.3f x %.3f um, north-south pitch %.3f um (%d straps), channel %.3f um" \
    $die_width $die_height $pitch [expr {round($pitch / $strap_pitch)}] $channel]

initialize_floorplan -site $::kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::kit(tracks_file)

# partitions
set west_x $margin
set east_x [expr {$margin + $core_width - $width}]
set partitions [partition_instances $::flow(partition_master)]
if {[llength $partitions] != [llength $::flow(partition_places)] / 3} {
    error "[llength $partitions] instances of $::flow(partition_master), places for [expr {[llength $::flow(partition_places)] / 3}]"
}
foreach inst $partitions {row column orientation} $::flow(partition_places) {
    set name [$inst getName]
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

lassign $::flow(partition_halo) halo_x halo_y
block_halos [macro_instances] $halo_x $halo_y

# named places for the ports and regions
set spine_left [expr {$west_x + $width + $gap}]
set spine_right [expr {$spine_left + $spine}]
set channel_bottom [expr {$south_y + $height}]
set channel_top $north_y
set anchors [dict create \
    spine [expr {($spine_left + $spine_right) / 2}] \
    spine_west [expr {($spine_left + $spine_right) / 2 - 1.0}] \
    spine_east [expr {($spine_left + $spine_right) / 2 + 1.0}] \
    spine_east_edge $spine_right \
    llr_column [expr {$east_x + $width / 2}] \
    east_channel [expr {($channel_bottom + $channel_top) / 2}]]

# regions
set spine_centre [expr {($spine_left + $spine_right) / 2}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
set llr_left [expr {[dict get $anchors llr_column] - $::flow(llr_region_width) / 2}]
set llr_right [expr {$llr_left + $::flow(llr_region_width)}]
set boxes [dict create \
    llr_column [list $llr_left [expr {$channel_bottom + $halo_y}] $llr_right [expr {$channel_top - $halo_y}]] \
    spine_at_channel [list $spine_centre [expr {$channel_middle - $::flow(ring_master_height) / 2}] \
        $spine_right [expr {$channel_middle + $::flow(ring_master_height) / 2}]]]
foreach {name pattern where} $::flow(regions) {
    fence_instances $name $pattern [dict get $boxes $where]
}

# ports
foreach {edge layers pitch anchor direction patterns} $::flow(pin_groups) {
    place_pin_group $edge $layers $pitch [dict get $anchors $anchor] $direction [expand_group $patterns]
}
check_all_pins_placed

# taps, which also cut the rows around the partitions
tapcell -distance $::flow(tap_distance) \
    -tapcell_master $::kit(tap_cell) \
    -endcap_master $::kit(tap_cell) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y
report_row_taps

save_stage floorplan
report_design_area
