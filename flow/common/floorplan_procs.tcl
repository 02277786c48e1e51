# Floorplan procedures: queries for macros and ports, pin rows, tap check

# Origin and step of a layer's tracks along x or y, in microns
proc track_grid {layer_name axis} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    if {$axis eq "y"} {
        set lines [$grid getGridY]
    } else {
        set lines [$grid getGridX]
    }
    set origin [to_microns [lindex $lines 0]]
    set step [to_microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]
    return [list $origin $step]
}

proc track_pitch {layer_name axis} {
    return [lindex [track_grid $layer_name $axis] 1]
}

# Nearest track of a layer to a coordinate
proc snap_to_track {value layer_name axis} {
    lassign [track_grid $layer_name $axis] origin step
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Lower edge of a macro near a wanted height, moved up (+1) or down (-1)
# until its first signal pin lies on a track of the pin's layer
proc macro_on_tracks {master orientation wanted direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            break
        }
    }
    set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$pin getTechLayer] getName]
    set centre [to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {$orientation in {MX R180}} {
        set centre [expr {[to_microns [$master getHeight]] - $centre}]
    }
    lassign [track_grid $layer y] origin step
    set steps [expr {($wanted + $centre - $origin) / $step}]
    set steps [expr {$direction > 0 ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$origin + $steps * $step - $centre}]
}

proc sram_instances {master_name pattern} {
    set found {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Port names of one entry of a pin order: a name, or a bus as NAME[*] in bit order
proc expand_ports {pattern} {
    set names {}
    if {[regexp {^(.*)\[\*\]$} $pattern -> base]} {
        set bits {}
        foreach bterm [[block] getBTerms] {
            if {[regexp "^[regsub -all {\W} $base {\\&}]\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
                lappend bits [list $bit [$bterm getName]]
            }
        }
        foreach pair [lsort -integer -index 0 $bits] {
            lappend names [lindex $pair 1]
        }
    } elseif {[[block] findBTerm $pattern] ne "NULL"} {
        lappend names $pattern
    }
    if {![llength $names]} {
        error "pin order: no port matches $pattern"
    }
    return $names
}

proc expand_group {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[expand_ports $pattern]
    }
    return $names
}

# Place ports in a column or row along one die edge, at a fixed pitch from a
# start coordinate, in the given direction (+1 or -1) along the edge.
proc place_pin_row {names edge start direction pitch layer length} {
    set die [[block] getDieArea]
    set die_left [to_microns [$die xMin]]
    set die_right [to_microns [$die xMax]]
    set die_bottom [to_microns [$die yMin]]
    set die_top [to_microns [$die yMax]]
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set width [to_microns $width]
    set along [expr {$edge in {west east} ? "y" : "x"}]
    set position $start
    foreach name $names {
        set at [snap_to_track $position $layer $along]
        switch $edge {
            west  { set location [list [expr {$die_left + $length / 2}] $at]; set size [list $length $width] }
            east  { set location [list [expr {$die_right - $length / 2}] $at]; set size [list $length $width] }
            south { set location [list $at [expr {$die_bottom + $length / 2}]]; set size [list $width $length] }
            north { set location [list $at [expr {$die_top - $length / 2}]]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set position [expr {$position + $direction * $pitch}]
    }
}

# The partition's pin groups on its pin edge: north from the top corner down,
# south from the bottom corner up, middle centred on the edge.
proc place_pin_groups {groups} {
    set die [[block] getDieArea]
    set edge $::flow(pin_edge)
    set pitch $::flow(pin_pitch)
    set space $::flow(pin_corner_space)
    set low [to_microns [$die yMin]]
    set high [to_microns [$die yMax]]
    set placed {}
    foreach {where patterns} $groups {
        set names [expand_group $patterns]
        set span [expr {([llength $names] - 1) * $pitch}]
        switch $where {
            north  { set start [expr {$high - $space}] }
            middle { set start [expr {($low + $high + $span) / 2}] }
            south  { set start [expr {$low + $space + $span}] }
        }
        place_pin_row $names $edge $start -1 $pitch $::flow(pin_layer) $::flow(pin_length)
        lappend placed {*}$names
        puts [format "pins %s: %d from y %.3f down to %.3f" $where [llength $names] $start [expr {$start - $span}]]
    }
    set missing {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getName] ni $placed} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "pin order leaves out [llength $missing] ports: [lrange $missing 0 9]"
    }
    if {[llength $placed] != [llength [lsort -unique $placed]]} {
        error "pin order names some ports twice"
    }
}

# Every row must hold a tap: rows cut short beside the SRAMs can lose theirs.
proc report_row_taps {} {
    set taps {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            lassign [$inst getLocation] x y
            dict lappend taps $y $x
        }
    }
    set bare 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set covered 0
        if {[dict exists $taps $y]} {
            foreach x [dict get $taps $y] {
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    set covered 1
                    break
                }
            }
        }
        if {!$covered} {
            incr bare
            puts "row [$row getName] has no tap"
        }
    }
    puts "rows: [llength [[block] getRows]], without a tap: $bare"
    if {$bare} {
        error "$bare rows have no tap"
    }
}

# Routing pitch of a layer from the technology, before tracks exist
proc layer_pitch {layer_name} {
    return [to_microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
}

# Pitch of a block's supply pins on their top layer: the step that most
# often separates neighbouring pin shapes of one net
proc supply_pin_pitch {master net} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        error "[$master getName] has no supply pin $net"
    }
    set shapes {}
    set top 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            set number [$layer getRoutingLevel]
            if {$number > $top} {
                set top $number
                set shapes {}
            }
            if {$number == $top} {
                lappend shapes [$box yMin]
            }
        }
    }
    set shapes [lsort -integer -unique $shapes]
    set steps {}
    foreach low [lrange $shapes 0 end-1] high [lrange $shapes 1 end] {
        dict incr steps [expr {$high - $low}]
    }
    set best 0
    set count 0
    dict for {step seen} $steps {
        if {$seen > $count} {
            set best $step
            set count $seen
        }
    }
    if {!$best} {
        error "[$master getName] has fewer than two $net shapes on its top layer"
    }
    return [to_microns $best]
}

# Keep the cells of one unit inside a box
proc fence_instances {name pattern box} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [[block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} {
        error "region $name: no instance matches $pattern"
    }
    puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name $count $x1 $y1 $x2 $y2]
}

# Place a group of ports on one edge around an anchor: centred on it, or
# running down or up from it. With several layers the ports take them in
# turn and share each place.
proc place_pin_group {edge layers pitch anchor direction names} {
    set places [expr {int(ceil(double([llength $names]) / [llength $layers]))}]
    set span [expr {($places - 1) * $pitch}]
    switch $direction {
        centre { set start [expr {$anchor - $span / 2}]; set step 1 }
        up     { set start $anchor; set step 1 }
        down   { set start $anchor; set step -1 }
    }
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set place [expr {$start + $step * ($index / [llength $layers]) * $pitch}]
        place_pin_row [list $name] $edge $place 1 $pitch $layer $::flow(pin_length)
        incr index
    }
    puts [format "pins %s: %d on %s from %.3f to %.3f" $edge [llength $names] $layers $start \
        [expr {$start + $step * $span}]]
}

proc check_all_pins_placed {} {
    set missing {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] ports have no place, such as [lrange $missing 0 9]"
    }
}

proc partition_instances {master_name} {
    set found {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no instance of $master_name"
    }
    return $found
}

# Centre lines of a block's lowest ground and power pin shapes on its top layer
proc lowest_supply_pins {master} {
    set found {}
    foreach net {VSS VDD} {
        set lowest ""
        set top 0
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                set level [[$box getTechLayer] getRoutingLevel]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$level > $top || ($level == $top && $centre < $lowest)} {
                    set top $level
                    set lowest $centre
                }
            }
        }
        lappend found [to_microns $lowest]
    }
    return $found
}

# Hard placement blockages over each macro and its halo, so that global
# placement keeps the halo free as the cut rows do for legal placement
proc block_halos {insts halo_x halo_y} {
    foreach inst $insts {
        set box [$inst getBBox]
        odb::dbBlockage_create [block] \
            [expr {[$box xMin] - [to_dbu $halo_x]}] [expr {[$box yMin] - [to_dbu $halo_y]}] \
            [expr {[$box xMax] + [to_dbu $halo_x]}] [expr {[$box yMax] + [to_dbu $halo_y]}]
    }
}
