# Partition floorplan: outline, rows, SRAM rows, ports and taps
#
# The outline follows from the synthesized area at the starting utilization,
# in a 3:5 rectangle, unless the settings hold the core at a given size. The SRAMs of group 0 stand in a row along the north edge
# and those of group 1 along the south edge, each row flush with the east edge.
# Every SRAM keeps its pins on the west side, facing a channel that leaves
# rows for the hold buffers inside the halos. The north row is mirrored top
# to bottom, so that the address, control and clock pins of both rows lie
# toward the middle of the block. All ports lie on the west edge.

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

# outline
set cell_area [design_area]
set row_pair [expr {2 * $::kit(row_height)}]
if {[info exists ::flow(core_size)]} {
    lassign $::flow(core_size) core_width core_height
} else {
    set core_target [expr {$cell_area / $::flow(utilization)}]
    set core_width [snap_up [expr {sqrt($core_target / $::flow(aspect))}] $::kit(site_width)]
    set core_height [snap_up [expr {$core_target / $core_width}] $row_pair]
}
set margin $::flow(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: %.1f um2 of cells and SRAMs, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::kit(tracks_file)

# SRAM rows
set core [[block] getCoreArea]
set core_left [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_bottom [to_microns [$core yMin]]
set core_top [to_microns [$core yMax]]

# Whether a VDD or VSS strap on M5 has its centre within 0.4 um of an SRAM
# edge at x. The straps' offset counts from the core's edge to a centre.
proc strap_near_edge {x core_left} {
    set strap [dict create {*}$::flow(m5_strap)]
    set pitch [dict get $strap pitch]
    set pair [expr {[dict get $strap width] + [dict get $strap spacing]}]
    foreach shift [list 0.0 $pair] {
        set from_centre [expr {$x - $core_left - [dict get $strap offset] - $shift}]
        set phase [expr {$from_centre - $pitch * floor($from_centre / $pitch)}]
        if {$phase < 0.4 || $phase > $pitch - 0.4} {
            return 1
        }
    }
    return 0
}

foreach {edge pattern orientation} $::flow(sram_rows) {
    set row [sram_instances $::flow(sram_master) $pattern]
    if {![llength $row]} {
        error "no $::flow(sram_master) instance matches $pattern"
    }
    set master [[lindex $row 0] getMaster]
    set sram_width [to_microns [$master getWidth]]
    set sram_height [to_microns [$master getHeight]]
    set count [llength $row]
    set channel [expr {($core_right - $core_left) / $count - $sram_width}]
    if {$channel < $::flow(sram_channel)} {
        error [format "SRAM row %s: channels of %.2f um, under the %.1f um that the hold buffers need" \
            $edge $channel $::flow(sram_channel)]
    }

    # Every SRAM pin must meet an M4 track.
    if {$edge eq "north"} {
        set y [macro_on_tracks $master $orientation [expr {$core_top - $sram_height}] -1]
    } else {
        set y [macro_on_tracks $master $orientation $core_bottom 1]
    }

    # Lowest bank on the west, each pin edge facing its own channel
    set position 0
    foreach inst $row {
        set from_east [expr {$count - $position}]
        set x [expr {$core_right - $from_east * $sram_width - ($from_east - 1) * $channel}]
        set x [expr {$core_left + [snap_down [expr {$x - $core_left}] $::kit(site_width)]}]

        # The M5 straps drop vias on the SRAM's M4 supply pins wherever they
        # cross it. At the pin edge such a via stood 37 nm from the end of a
        # signal pin's wire, under the 40 nm that the deck asks, so the SRAM
        # moves west until no strap centre lies within 0.4 um of that edge.
        while {[strap_near_edge $x $core_left]} {
            set x [expr {$x - $::kit(site_width)}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        incr position
    }
    puts [format "SRAM row %s: %d SRAMs in %s at y %.3f, channels of %.2f um" $edge $count $orientation $y $channel]
}

block_halos [macro_instances] $::flow(sram_halo) $::flow(sram_halo)

# ports
source [file join [file dirname [info script]] pin_order.tcl]
place_pin_groups $pin_groups

# taps, which also cut the rows around the SRAM halos
tapcell -distance $::flow(tap_distance) \
    -tapcell_master $::kit(tap_cell) \
    -endcap_master $::kit(tap_cell) \
    -halo_width_x $::flow(sram_halo) \
    -halo_width_y $::flow(sram_halo)
report_row_taps

save_stage floorplan
report_design_area
