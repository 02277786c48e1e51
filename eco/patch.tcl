# Functional ECO on the routed top of the frozen release
#
# The plan lists the registers whose next state the patch changes, the new
# registers, and the patched netlist's cells behind both. Those cells are
# built under new names and joined to the nets of the routed database that
# carry the same registers, ports and partition pins. The frozen cells that
# then drive nothing are removed. Only fillers in a region around the changed
# registers make room: every other cell stays locked where it is, and only
# the nets whose pins changed are routed again.

source [file join [file dirname [info script]] .. flow common procs.tcl]
source [file join [file dirname [info script]] .. flow common scan_procs.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage start {SS FF} 1
run_hook eco_patch

set_routing_layers -signal $::flow(signal_layers) -clock $::flow(clock_layers)
set_global_routing_layer_adjustment $::flow(signal_layers) $::flow(layer_adjustment)

# plan
set plan [open $::env(ECO_PLAN)]
set changed {}
set added {}
set cells {}
set pins {}
set dead_expected 0
while {[gets $plan line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        changed { dict set changed [lindex $fields 1] [lindex $fields 2] }
        added { dict set added [lindex $fields 1] [lindex $fields 2] }
        removed { error "eco: the plan removes the register [lindex $fields 1], which this stage does not do" }
        cell { dict set cells [lindex $fields 1] [lindex $fields 2] }
        pin { lappend pins [lrange $fields 1 end] }
        dead { incr dead_expected }
        default { error "eco: plan line not understood: $line" }
    }
}
close $plan
puts "eco: plan of [dict size $changed] changed and [dict size $added] new registers, [dict size $cells] cells"

# registers and clock gates of the database by name without the synthesis suffix
proc point_key {name} {
    regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {} key
    return $key
}
set points {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
        dict set points [point_key [$inst getName]] $inst
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_location {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [instance_centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# A signal may reach its loads through repair buffers, so a new load joins
# the copy of the net nearest to it.
proc nearest_copy {net x y} {
    set best $net
    set best_distance 1e18
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set place [net_location $current]
        if {[llength $place]} {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master] && ![string match clk* [$inst getName]]} {
                set out [[iterm_of $inst Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $best
}

# the database's net for a cone's start
proc leaf_net {leaf} {
    lassign [split $leaf :] kind what
    switch $kind {
        port {
            return [port_net $what]
        }
        point {
            set dot [string last . $what]
            set key [string range $what 0 [expr {$dot - 1}]]
            set pin [string range $what [expr {$dot + 1}] end]
            if {![dict exists $::points $key]} {
                error "eco: no register $key in the database"
            }
            return [[iterm_of [dict get $::points $key] $pin] getNet]
        }
        block - cell {
            set dot [string last . $what]
            set inst [[block] findInst [string range $what 0 [expr {$dot - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for $leaf"
            }
            return [[iterm_of $inst [string range $what [expr {$dot + 1}] end]] getNet]
        }
    }
    error "eco: cone start $leaf not understood"
}

# new registers, as scan flops under their own names
lassign $::kit(scan_swap) pattern replacement
set new_insts {}
dict for {name master} $added {
    if {![regsub $pattern $master $replacement scan_master]} {
        error "eco: no scan twin of $master for $name"
    }
    set inst [odb::dbInst_create [block] [find_master $scan_master] $name]
    dict set new_insts $name $inst
    dict set points [point_key $name] $inst
}

# new logic cells
set serial 0
dict for {name master} $cells {
    set inst [odb::dbInst_create [block] [find_master $master] eco_cell_[incr serial]]
    dict set new_insts $name $inst
}

# region of the change
# The changed registers mark where the logic lies. The region around them
# is widened until its fillers give the new cells room enough.
set xs {}
set ys {}
dict for {name patched} $changed {
    lassign [instance_centre [dict get $points [point_key $name]]] x y
    lappend xs $x
    lappend ys $y
}
set new_area 0.0
dict for {name inst} $new_insts {
    set new_area [expr {$new_area + [instance_area $inst]}]
}
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]
set centre_x [expr {($x_low + $x_high) / 2}]
set centre_y [expr {($y_low + $y_high) / 2}]

proc region_fillers {box} {
    lassign $box x_low y_low x_high y_high
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $::kit(fill_cells)} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] >= $x_low && [$cell xMax] <= $x_high && [$cell yMin] >= $y_low && [$cell yMax] <= $y_high} {
            lappend found $inst
        }
    }
    return $found
}

set core [[block] getCoreArea]
lassign $::flow(eco_region_margins) first step last
set region {}
for {set margin [to_dbu $first]} {$margin <= [to_dbu $last]} {incr margin [to_dbu $step]} {
    set region [list [expr {max($x_low - $margin, [$core xMin])}] [expr {max($y_low - $margin, [$core yMin])}] \
                     [expr {min($x_high + $margin, [$core xMax])}] [expr {min($y_high + $margin, [$core yMax])}]]
    set fillers [region_fillers $region]
    set free 0.0
    foreach inst $fillers {
        set free [expr {$free + [instance_area $inst]}]
    }
    if {$free >= $::flow(eco_region_room) * $new_area} {
        break
    }
}
if {$free < $::flow(eco_region_room) * $new_area} {
    error [format "eco: %.1f um2 of fillers within %.1f um of the change, for %.1f um2 of new cells" $free $last $new_area]
}
puts [format "eco: region %.2f %.2f %.2f %.2f um, %d fillers of %.1f um2 for %.1f um2 of new cells" \
    {*}[lmap value $region {to_microns $value}] [llength $fillers] $free $new_area]
set out [open [file join $::reports eco_region.txt] w]
puts $out [lmap value $region {to_microns $value}]
close $out

# what each net connects before the change
proc net_pins {} {
    set result {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set ends {}
        foreach iterm [$net getITerms] {
            lappend ends [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend ends [list [$bterm getName]]
        }
        dict set result [$net getName] [lsort $ends]
    }
    return $result
}
set before [net_pins]

global_route -start_incremental

foreach inst $fillers {
    odb::dbInst_destroy $inst
}

# Nets that the patched netlist drives from a new cell are new.
set new_nets {}
set net_serial 0
foreach entry $pins {
    lassign $entry cell pin direction net leaf
    if {$direction eq "OUTPUT" && [dict exists $new_insts $cell]} {
        set new_net [odb::dbNet_create [block] eco_net_[incr net_serial]]
        dict set new_nets $net $new_net
        [iterm_of [dict get $new_insts $cell] $pin] connect $new_net
    }
}

# New cells start where their fixed neighbours pull them, from the centre of
# the changed registers, so that each leaf can join its nearest copy.
dict for {name inst} $new_insts {
    dict set place $name [list $centre_x $centre_y]
}
for {set pass 0} {$pass < 4} {incr pass} {
    set sums {}
    foreach entry $pins {
        lassign $entry cell pin direction net leaf
        if {![dict exists $new_insts $cell]} {
            continue
        }
        if {$leaf ne "-"} {
            set location [net_location [leaf_net $leaf]]
        } else {
            set location {}
            foreach other $pins {
                if {[lindex $other 3] eq $net && [lindex $other 0] ne $cell && [dict exists $new_insts [lindex $other 0]]} {
                    set location [dict get $place [lindex $other 0]]
                    break
                }
            }
        }
        if {[llength $location] && ![string match port:clk* $leaf]} {
            dict lappend sums $cell $location
        }
    }
    dict for {name locations} $sums {
        set x 0.0
        set y 0.0
        foreach location $locations {
            set x [expr {$x + [lindex $location 0]}]
            set y [expr {$y + [lindex $location 1]}]
        }
        set x [expr {$x / [llength $locations]}]
        set y [expr {$y / [llength $locations]}]
        lassign $region rx_low ry_low rx_high ry_high
        dict set place $name [list [expr {min(max($x, $rx_low), $rx_high)}] [expr {min(max($y, $ry_low), $ry_high)}]]
    }
}
dict for {name inst} $new_insts {
    lassign [dict get $place $name] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# connections
# Every other input joins the database's copy of its start nearest to the
# cell.
set reconnected 0
set clock_pins {}
set released {}
foreach entry $pins {
    lassign $entry cell pin direction net leaf
    if {[dict exists $new_insts $cell]} {
        if {$direction eq "OUTPUT"} {
            continue
        }
        set iterm [iterm_of [dict get $new_insts $cell] $pin]
    } elseif {$pin eq "CLK" || $direction eq "OUTPUT"} {
        # a changed register or clock gate keeps its clock and its output
        continue
    } else {
        set iterm [iterm_of [dict get $points [point_key $cell]] $pin]
    }
    if {[dict exists $new_nets $net]} {
        set target [dict get $new_nets $net]
    } elseif {$leaf eq "port:clk"} {
        # the clock comes from the tree, below
        lappend clock_pins $cell
        continue
    } elseif {$leaf ne "-"} {
        lassign [instance_centre [$iterm getInst]] x y
        set target [nearest_copy [leaf_net $leaf] $x $y]
    } else {
        error "eco: net $net of $cell/$pin has no driver in the plan"
    }
    if {[dict exists $new_insts $cell]} {
        $iterm connect $target
    } else {
        # a changed register's input moves to the new cone
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend released $old
        }
        $iterm disconnect
        $iterm connect $target
        incr reconnected
    }
}
puts "eco: $net_serial new nets, $reconnected register inputs moved to new cones"

# dead cells
# Cells whose outputs no longer reach anything are removed, back from the
# inputs that moved, until a register, a port or a partition is reached.
proc remove_dead {nets} {
    set removed {}
    set names [lmap net $nets {$net getName}]
    while {[llength $names]} {
        set names [lassign $names name]
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match eco_cell_* [$inst getName]]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                incr loaded
            }
        }
        if {$loaded} {
            continue
        }
        lappend removed [list [$inst getName] [$master getName]]
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $other
            } else {
                lappend inputs $other
            }
        }
        odb::dbInst_destroy $inst
        foreach output $outputs {
            odb::dbNet_destroy $output
        }
        # A destroyed net's handle is stale, so inputs are looked up again by name.
        foreach input $inputs {
            lappend names [$input getName]
        }
    }
    return $removed
}
set removed [remove_dead $released]
puts "eco: [llength $removed] cells left dead and removed, $dead_expected in the synthesized netlist"
set out [open [file join $::reports eco_removed.txt] w]
foreach item $removed {
    puts $out [join $item \t]
}
close $out

# placement
# Only the new cells are legalized, into the sites that the region's fillers
# left, so that the routes of the rest stay valid.
set new_names {}
dict for {name inst} $new_insts {
    dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
lassign $region rx_low ry_low rx_high ry_high
set outside {}
dict for {name inst} $new_insts {
    set box [$inst getBBox]
    if {[$box xMin] < $rx_low || [$box xMax] > $rx_high || [$box yMin] < $ry_low || [$box yMax] > $ry_high} {
        lappend outside [$inst getName]
    }
}
if {[llength $outside]} {
    error "eco: [llength $outside] new cells were legalized outside the region: [lrange $outside 0 4]"
}
# clocks and chains
# Each new flop takes the clock leaf of the nearest flop on the free clock
# whose scan output feeds the next flop of its chain directly, and is
# stitched between the two, so that the chain keeps one leaf and one domain.
# A branch behind a clock gate would clock the new flop only in the gate's
# cycles, which only equivalence with the patched netlist shows, so such
# leaves are left out.
proc free_clock {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getIoType] eq "INPUT" && [$bterm getName] eq "clk"}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [$inst findITerm A] eq "NULL"} {
            return 0
        }
        set iterm [$inst findITerm A]
    }
    return 0
}

proc chain_pairs {} {
    set pairs {}
    foreach inst [[block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set next [[iterm_of $inst QN] getNet]
        set clock [[iterm_of $inst CLK] getNet]
        # a leaf of the free clock, with no clock gate above it
        if {$next eq "NULL" || $clock eq "NULL" || ![free_clock [iterm_of $inst CLK]]} {
            continue
        }
        foreach iterm [$next getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI"} {
                continue
            }
            set follower [$iterm getInst]
            if {[[iterm_of $follower CLK] getNet] eq $clock} {
                lappend pairs [list $inst $follower]
            }
        }
    }
    return $pairs
}

# A leaf takes a few new flops at most, so that its slew and arrival hardly
# move.
set pairs [chain_pairs]
set stitched 0
set leaf_added {}
foreach cell [lsort -unique $clock_pins] {
    set flop [dict get $new_insts $cell]
    lassign [instance_centre $flop] x y
    set best ""
    set best_distance 1e18
    foreach pair $pairs {
        set leaf [[[iterm_of [lindex $pair 0] CLK] getNet] getName]
        if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= $::flow(eco_leaf_flops)} {
            continue
        }
        lassign [instance_centre [lindex $pair 0]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $pair
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no chain on the free clock for $cell"
    }
    lassign $best previous follower
    set clock [[iterm_of $previous CLK] getNet]
    dict incr leaf_added [$clock getName]
    [iterm_of $flop CLK] connect $clock
    [iterm_of $flop SE] connect [[iterm_of $previous SE] getNet]
    [iterm_of $flop SI] connect [[iterm_of $previous QN] getNet]
    set follower_si [iterm_of $follower SI]
    $follower_si disconnect
    $follower_si connect [[iterm_of $flop QN] getNet]
    set index [lsearch -exact $pairs $best]
    set pairs [lreplace $pairs $index $index [list $previous $flop] [list $flop $follower]]
    incr stitched
    puts [format "eco: %s on %s between %s and %s, %.1f um away" $cell [$clock getName] \
        [$previous getName] [$follower getName] [to_microns $best_distance]]
}
puts "eco: $stitched new flops clocked and stitched"

save_stage eco_placed

# Wires of the nets whose ends changed are taken out, and the router fills
# them in again around the others.
set after [net_pins]
set rerouted {}
dict for {name ends} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $ends} {
        continue
    }
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
set out [open [file join $::reports eco_rerouted.txt] w]
puts $out [join [lsort $rerouted] \n]
close $out
puts "eco: [llength $rerouted] nets to route"

global_route -end_incremental -congestion_report_file [file join $::reports eco_patch_congestion.rpt]

lassign [split $::flow(signal_layers) -] bottom top
detailed_route -output_drc [file join $::reports eco_patch_drc.rpt] \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [detailed_route_num_drvs]
save_stage eco
if {$violations} {
    append_metrics "$::level\teco\tdrc $violations"
    error "the ECO route left $violations violations, see [file join $::reports eco_patch_drc.rpt]"
}

extract_for_timing [file join $::build eco.spef]
report_stage eco [list added [dict size $new_insts] removed [llength $removed] rerouted [llength $rerouted] drc $violations]

# timing of the registers that the change feeds
set ends {}
dict for {name patched} $changed {
    lappend ends [get_pins "[string map {\\ {}} [[dict get $points [point_key $name]] getName]]/D"]
}
dict for {name master} $added {
    lappend ends [get_pins "[string map {\\ {}} $name]/D"]
}
report_checks -path_delay max -to $ends -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -to $ends -group_path_count 3 -format full_clock_expanded
