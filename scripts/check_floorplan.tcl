# Placed layout against the floorplan and scan targets
#
#   LEVEL=ce_antenna DEF=build/ce_antenna/stitch.def openroad -exit scripts/check_floorplan.tcl
#
# A level is a partition unless its settings name the partition it holds.
#
# Each check prints PASS or FAIL with its figure. The script exits 1 on any
# failure, and also when an input is missing or cannot be read.

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc verdict {name passed text} {
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

proc give_up {text} {
    puts "FAIL inputs: $text"
    exit 1
}

if {[catch {
    if {![info exists ::env(LEVEL)] || ![info exists ::env(DEF)]} {
        give_up "LEVEL and DEF must be set"
    }
    set level $::env(LEVEL)
    set def $::env(DEF)
    foreach file [list $def [file join $root flow $level settings.tcl] [file join $root signoff $level.limits.toml]] {
        if {![file readable $file]} {
            give_up "$file is missing"
        }
    }
    set ::env(BUILD_DIR) [file dirname [file normalize $def]]
    source [file join $root flow common procs.tcl]
    source [file join $root flow common floorplan_procs.tcl]
    read_lef $::kit(tech_lef)
    foreach lef [concat $::kit(cell_lefs) $::flow(macro_lefs)] {
        if {![file readable $lef]} {
            give_up "$lef is missing"
        }
        read_lef $lef
    }
    read_def $def
} message]} {
    give_up $message
}
if {[block] eq "NULL" || [[block] getName] ne $::flow(top)} {
    give_up "$def holds no design $::flow(top)"
}
set is_partition [expr {![info exists ::flow(partition_master)]}]

set die [[block] getDieArea]
set core [[block] getCoreArea]

proc box_microns {box} {
    return [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

proc grow {box dx dy} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $dx}] [expr {$y1 - $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
}

# limits of the specification
set limits [read [set file [open [file join $root signoff $level.limits.toml]]]]
close $file
if {![regexp {(?n)^\s*top_layer\s*=\s*"(M\d)"} $limits -> top_layer]
        || ![regexp {(?n)^\s*top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer]} {
    give_up "the limits name no top_layer and top_supply_layer"
}
proc level_of {layer} {
    return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

# routing layers
lassign [split $::flow(signal_layers) -] bottom top
lassign [split $::flow(clock_layers) -] clock_bottom clock_top
verdict routing_layers [expr {[level_of $top] <= [level_of $top_layer] && [level_of $clock_top] <= [level_of $top_layer]}] \
    "signals $::flow(signal_layers), clocks $::flow(clock_layers), limit $top_layer"
set high {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level_of $top_layer]} {
                lappend high [$bterm getName]
            }
        }
    }
}
verdict pin_layers [expr {![llength $high]}] "[llength $high] signal pins above $top_layer [lrange $high 0 4]"
set wrong {}
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_supply_layer} {
                    lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
verdict supply_pins [expr {![llength $wrong] && [llength [[block] getNets]]}] \
    "supply pins on $top_supply_layer, [llength $wrong] elsewhere [lrange [lsort -unique $wrong] 0 3]"

# macros: inside the die, fixed and apart
set macros [macro_instances]
set outside {}
set overlapping {}
foreach inst $macros {
    set box [box_microns [$inst getBBox]]
    if {![string match *FIRM* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend outside "[$inst getName] not fixed"
    }
    lassign $box x1 y1 x2 y2
    lassign [box_microns $die] dx1 dy1 dx2 dy2
    if {$x1 < $dx1 || $y1 < $dy1 || $x2 > $dx2 || $y2 > $dy2} {
        lappend outside [$inst getName]
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [box_microns [$other getBBox]]]} {
            lappend overlapping [$inst getName]
        }
    }
}
verdict macros_legal [expr {![llength $outside] && ![llength $overlapping]}] \
    "[llength $macros] macros, [llength $outside] outside the die or not fixed, [llength $overlapping] overlapping"

if {$is_partition} {
    set halo_x $::flow(sram_halo)
    set halo_y $::flow(sram_halo)
} else {
    lassign $::flow(partition_halo) halo_x halo_y
}
# The halo is kept by cutting the rows: no row may reach into one. Cells are
# judged too once they stand in rows, since global placement lets them
# overlap anything.
set row_ys {}
set rows_in_halo 0
foreach row [[block] getRows] {
    dict set row_ys [lindex [$row getOrigin] 1] 1
    set box [box_microns [$row getBBox]]
    foreach macro $macros {
        if {[overlap $box [grow [box_microns [$macro getBBox]] [expr {$halo_x - 0.001}] [expr {$halo_y - 0.001}]]]} {
            incr rows_in_halo
            break
        }
    }
}
set intruders 0
set off_rows 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {![dict exists $row_ys [lindex [$inst getLocation] 1]]} {
        incr off_rows
    }
    set box [box_microns [$inst getBBox]]
    foreach macro $macros {
        if {[overlap $box [grow [box_microns [$macro getBBox]] [expr {$halo_x - 0.001}] [expr {$halo_y - 0.001}]]]} {
            incr intruders
            break
        }
    }
}
if {$off_rows} {
    verdict halos [expr {$rows_in_halo == 0}] \
        "$rows_in_halo rows within the $halo_x x $halo_y um macro halos; cells not judged, since $off_rows stand off the rows"
} else {
    verdict halos [expr {$rows_in_halo == 0 && $intruders == 0}] \
        "$rows_in_halo rows and $intruders cells within the $halo_x x $halo_y um macro halos"
}

# partition: SRAM rows, orientation, pin channels, outline and utilization
if {$is_partition} {
    lassign [box_microns $core] cx1 cy1 cx2 cy2
    set middle [expr {($cy1 + $cy2) / 2}]
    set misplaced {}
    set channels {}
    foreach {edge pattern orientation} $::flow(sram_rows) {
        set row [sram_instances $::flow(sram_master) $pattern]
        if {![llength $row]} {
            lappend misplaced "no SRAM matches $pattern"
        }
        foreach inst $row {
            lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
            set north [expr {$y1 > $middle}]
            if {[$inst getOrient] ne $orientation || $north != ($edge eq "north")} {
                lappend misplaced "[$inst getName] [$inst getOrient] at y $y1"
            }
            # free width west of the pin edge, up to the next macro or the core
            set free [expr {$x1 - $cx1}]
            foreach other $macros {
                lassign [box_microns [$other getBBox]] ox1 oy1 ox2 oy2
                if {$other ne $inst && $ox2 <= $x1 && $oy1 < $y2 && $oy2 > $y1} {
                    set free [expr {min($free, $x1 - $ox2)}]
                }
            }
            lappend channels $free
        }
    }
    verdict sram_rows [expr {![llength $misplaced]}] "[llength $macros] SRAMs, misplaced: [lrange $misplaced 0 3]"

    # Each SRAM clock pin is driven by a clock gate of its own and nothing
    # else, from synthesis through the clock tree and routing.
    set ungated {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $::flow(sram_master)} {
            continue
        }
        set iterm [$inst findITerm $::flow(sram_clock_pin)]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        set gate ""
        set loads 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$other isOutputSignal]} {
                    if {[string match ICG* [$master getName]]} {
                        set gate [$other getInst]
                    }
                } else {
                    incr loads
                }
            }
        }
        if {$gate eq "" || $loads != 1 || [[$gate findITerm CLK] getNet] eq "NULL"} {
            lappend ungated [$inst getName]
        }
    }
    verdict sram_clock_gates [expr {![llength $ungated] && [llength $macros]}] \
        "[expr {[llength $macros] - [llength $ungated]}] of [llength $macros] SRAM clock pins driven by a clock gate of their own, not: [lrange $ungated 0 3]"
    set narrowest [tcl::mathfunc::min {*}$channels]
    verdict pin_channels [expr {$narrowest >= $::flow(sram_channel) - 1e-6}] \
        [format "narrowest SRAM pin channel %.2f um, least %.1f um" $narrowest $::flow(sram_channel)]

    lassign [box_microns $die] dx1 dy1 dx2 dy2
    set aspect [expr {($dy2 - $dy1) / ($dx2 - $dx1)}]
    verdict outline [expr {abs($aspect / $::flow(aspect) - 1) < 0.02}] \
        [format "height over width %.3f, target %.3f" $aspect $::flow(aspect)]
    set utilization [expr {[design_area] / [core_area]}]
    verdict utilization [expr {$utilization >= $::flow(utilization) - 0.01 && $utilization <= $::flow(utilization_max)}] \
        [format "%.1f%% of the core, from %.1f%% to at most %.1f%%" [expr {100 * $utilization}] \
            [expr {100 * $::flow(utilization)}] [expr {100 * $::flow(utilization_max)}]]
}

# top: partitions, channel and supply pitch
if {!$is_partition} {
    set misplaced {}
    set rows {}
    lassign [box_microns $die] dx1 dy1 dx2 dy2
    set partitions [macro_instances]
    if {[llength $partitions] != [llength $::flow(partition_places)] / 3} {
        lappend misplaced "[llength $partitions] partitions"
    }
    foreach inst $partitions {row column orientation} $::flow(partition_places) {
        if {$inst eq "" || $row eq ""} {
            continue
        }
        set name [$inst getName]
        lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
        set north [expr {($y1 + $y2) / 2 > ($dy1 + $dy2) / 2}]
        set east [expr {($x1 + $x2) / 2 > ($dx1 + $dx2) / 2}]
        if {[$inst getOrient] ne $orientation || $north != ($row eq "north") || $east != ($column eq "east")} {
            lappend misplaced "$name [$inst getOrient]"
        }
        dict lappend rows $row [list $y1 $y2 $x1 $x2]
    }
    verdict partitions [expr {![llength $misplaced]}] "misplaced: $misplaced"

    set master [[ord::get_db] findMaster $::flow(partition_master)]
    set strap_pitch [supply_pin_pitch $master VDD]
    # every north partition against every south one
    set worst 0.0
    set pitches {}
    set channels {}
    foreach north [dict get $rows north] {
        foreach south [dict get $rows south] {
            set pitch [expr {[lindex $north 0] - [lindex $south 0]}]
            set straps [expr {$pitch / $strap_pitch}]
            set worst [expr {max($worst, abs($straps - round($straps)) * $strap_pitch)}]
            lappend pitches [format %.3f $pitch]
            lappend channels [expr {[lindex $north 0] - [lindex $south 1]}]
        }
    }
    verdict supply_pitch [expr {$worst < 0.001}] \
        [format "north-south pitches %s um against the M6 supply pitch of %.3f um, off by up to %.3f um" \
            [lsort -unique $pitches] $strap_pitch $worst]
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    verdict channel [expr {$widest <= $::flow(channel_max) + 1e-6 && $narrowest > 0}] \
        [format "channels %.3f to %.3f um, at most %.1f um" $narrowest $widest $::flow(channel_max)]
    set spine [expr {[lindex [dict get $rows south] 1 2] - [lindex [dict get $rows south] 0 3]}]
    set wanted [expr {$::flow(spine_width) + 2 * $::flow(spine_gap)}]
    verdict spine [expr {abs($spine - $wanted) < 0.1}] [format "%.3f um between the columns, %.1f um planned" $spine $wanted]
}

# ports: edge and order
proc pin_place {name} {
    set bterm [[block] findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc on_edge {name edge} {
    lassign [pin_place $name] x y
    lassign [box_microns [[block] getDieArea]] x1 y1 x2 y2
    set reach 0.5
    switch $edge {
        west  { return [expr {$x - $x1 < $reach}] }
        east  { return [expr {$x2 - $x < $reach}] }
        south { return [expr {$y - $y1 < $reach}] }
        north { return [expr {$y2 - $y < $reach}] }
    }
}

set off_edge {}
set out_of_order {}
set unplaced {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {$is_partition} {
    source [file join $root flow $level pin_order.tcl]
    set sequence {}
    foreach {where patterns} $pin_groups {
        lappend sequence {*}[expand_group $patterns]
    }
    set groups [list $::flow(pin_edge) {} 1 $sequence]
} else {
    set groups {}
    foreach {edge layers pitch anchor direction patterns} $::flow(pin_groups) {
        lappend groups $edge $layers $direction [expand_group $patterns]
    }
}
set signals 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
set checked 0
foreach {edge layers direction names} $groups {
    set last ""
    foreach name $names {
        incr checked
        if {![on_edge $name $edge]} {
            lappend off_edge $name
        }
        lassign [pin_place $name] x y
        set along [expr {$edge in {west east} ? $y : $x}]
        # the partition's order runs north to south, the top's by its groups
        set rising [expr {$is_partition ? 0 : ($direction ne "down")}]
        if {$last ne "" && [llength $layers] < 2 && (($rising && $along <= $last) || (!$rising && $along >= $last))} {
            lappend out_of_order $name
        }
        set last $along
    }
}
verdict pins_placed [expr {![llength $unplaced] && $checked == $signals}] \
    "$checked ports in the order, [llength $unplaced] unplaced"
verdict pin_sides [expr {![llength $off_edge]}] "[llength $off_edge] ports off their edge [lrange $off_edge 0 4]"
verdict pin_order [expr {![llength $out_of_order]}] "[llength $out_of_order] ports out of order [lrange $out_of_order 0 4]"

# scan chains, traced from each scan input port to its scan output port
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc passes {inst} {
    set master [$inst getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && ![$master isSequential] && ![$master isBlock]}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# The scan stages that a net reaches: the SI of a scan flop, a block's scan
# input, or a port, found through buffers and inverters. Hold buffers and
# repair buffers can share a flop's output between its logic and the next
# SI, so every branch is followed, and a net that reaches more than one
# stage is a broken chain. The nets of the chains are kept in chain_nets.
set chain_nets {}

proc stages {net {record 0}} {
    set found {}
    set nets [list $net]
    set visited 0
    while {[llength $nets] && $visited < 256} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        incr visited
        if {$net eq "NULL"} {
            continue
        }
        if {$record} {
            dict set ::chain_nets $net 1
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $inst $pin]
            } elseif {[passes $inst]} {
                lappend nets [output_net $inst Y]
            }
        }
    }
    return $found
}

proc next_stage {net} {
    set found [stages $net 1]
    return [expr {[llength $found] == 1 ? [lindex $found 0] : {}}]
}

set chained {}
set chain_flops {}
set chains 0
set broken {}
set inputs {}
foreach bterm [[block] getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend inputs [$bterm getName]
    }
}
set inputs [lsort -dictionary $inputs]
foreach input $inputs {
    set net [[[block] findBTerm $input] getNet]
    set flops {}
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set stage [next_stage $net]
        if {![llength $stage]} {
            break
        }
        lassign $stage kind what pin
        if {$kind eq "port"} {
            set end $what
            break
        }
        if {$kind eq "block"} {
            set net [output_net $what [string map {scan_in scan_out} $pin]]
            continue
        }
        if {[dict exists $chained $what]} {
            break
        }
        dict set chained $what 1
        lappend flops $what
        set net [output_net $what QN]
    }
    dict set chain_flops $input $flops
    if {$end eq [string map {scan_in scan_out} $input]} {
        incr chains
    } else {
        lappend broken $input
    }
}
# Spare flops are kept off the chains by name, and counted apart. One is on
# a chain when a chain passes through it, reaches its SI or takes its QN.
set scan_flops 0
set functional_chained 0
set spares 0
set spares_on_chain {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    # A spare flop that a metal-only change took has its D on a functional
    # net, and it must then be on a chain like any register.
    set data [output_net $inst D]
    set free [expr {[string match spare_* [$inst getName]] && $data ne "NULL"
                    && [regexp {^spare_[0-9]+_(lo|hi)$} [$data getName]]}]
    if {!$free} {
        incr scan_flops
        if {[dict exists $chained $inst]} {
            incr functional_chained
        }
        continue
    }
    incr spares
    set si [output_net $inst SI]
    if {[dict exists $chained $inst] || ($si ne "NULL" && [dict exists $chain_nets $si])
            || [llength [stages [output_net $inst QN]]]} {
        lappend spares_on_chain [$inst getName]
    }
}
# The partition's chains are its own. The top's are its own and those that
# pass through the partitions.
set own 0
foreach {clock bits} $::flow(scan_chain_bits) {
    incr own [llength $bits]
}
set wanted [expr {$is_partition ? $own : [llength $inputs]}]
verdict scan_chains [expr {$chains == $wanted && $own <= [llength $inputs] && ![llength $broken]}] \
    "$chains of $wanted chains run from scan_in to scan_out, broken: [lrange $broken 0 3]"
verdict scan_flops [expr {$functional_chained == $scan_flops && $scan_flops > 0}] \
    "$functional_chained of $scan_flops functional scan flops on a chain"
verdict spare_flops [expr {![llength $spares_on_chain]}] \
    "$spares spare flops, [llength $spares_on_chain] on a chain [lrange $spares_on_chain 0 3]"

# clock domains of the own chains
# The port behind a clock net, back through buffers, inverters and clock
# gates. A net with more than one driver, or any other cell on the way,
# leads to no port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            return ""
        }
        set inst [[lindex $drivers 0] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [output_net $inst CLK]
        } elseif {[passes $inst]} {
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return ""
        }
    }
    return ""
}

set ports {}
set off {}
set total 0
set stray 0
foreach {clock bits} $::flow(scan_chain_bits) {
    foreach bit $bits {
        set input [format $::flow(scan_in) $bit]
        set flops [expr {[dict exists $chain_flops $input] ? [dict get $chain_flops $input] : {}}]
        if {![llength $flops]} {
            lappend off "chain $bit empty"
        }
        set others {}
        foreach flop $flops {
            set net [output_net $flop CLK]
            if {![dict exists $ports $net]} {
                dict set ports $net [clock_port $net]
            }
            set port [dict get $ports $net]
            if {$port ne $clock} {
                set port [expr {$port eq "" ? "no port" : $port}]
                dict incr others $port
                incr stray
                lappend off "[$flop getName] on $port in chain $bit"
            }
        }
        incr total [llength $flops]
        set text "chain $bit on $clock: [llength $flops] flops"
        dict for {port count} $others {
            append text ", $count on $port"
        }
        puts $text
    }
}
verdict scan_domains [expr {![llength $off] && $total > 0}] \
    "[expr {$total - $stray}] of $total flops of the own chains on their chain's clock, off: [join [lrange $off 0 3] {, }]"

puts "$failures checks failed"
exit [expr {$failures ? 1 : 0}]
