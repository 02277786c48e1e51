# Clock insertion and skew at the port registers of a level, one context and corner a session

set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set context [expr {[info exists ::env(CONTEXT)] ? $::env(CONTEXT) : ""}]
set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]]
# the levels, those of release 1.5 unless the environment names others
set partition [expr {[info exists ::env(PARTITION_LEVEL)] ? $::env(PARTITION_LEVEL) : "ce_antenna"}]
set top [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "kootenay_ce"}]

proc give_up {text} {
    puts "FAIL port clocks $::context $::corner: $text"
    exit 1
}

if {$context ni [list $partition $top flat] || $corner ni {ss ff}} {
    give_up "CONTEXT must be $partition, $top or flat and CORNER ss or ff"
}

# limits
# The specification holds the top's port registers to 30 ps of the mean
# arrival at the partitions' port registers. The partition has the sign-off
# allowance at ASAP7, the larger of 5% of the period and 30 ps.
set top_limit 30.0
proc allowance {period} {
    return [expr {max(0.05 * $period, 30.0)}]
}

# inputs
set role [expr {$context eq $partition ? "partition" : $context eq $top ? "top" : "flat"}]
set files {}
set views {}
switch $role {
    partition {
        lappend files [file join $build $partition final.v] [file join $build $partition $partition.spef] \
            [file join $root constraints $partition.func.sdc]
    }
    top {
        set views [list [file join $build $partition ${partition}_$corner.lib]]
        lappend files [file join $build $top final.v] [file join $build $top $top.spef] \
            [file join $root constraints $top.func.sdc] {*}$views
    }
    flat {
        lappend files [file join $build $top final.v] [file join $build $top $top.spef] \
            [file join $root constraints $top.func.sdc] \
            [file join $build $partition final.v] [file join $build $partition $partition.spef]
    }
}
foreach file $files {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set, so the kit cannot be found"
}
set level [expr {$context eq $partition ? $partition : $top}]

# design
if {[catch {
    source [file join $root flow common kit.tcl]
    foreach vt $::kit(vts) {
        foreach template $::kit(liberty_templates) {
            read_liberty [file join $::kit(liberty_dir) [format $template $vt [string toupper $corner]]]
        }
    }
    foreach liberty [concat $::kit(macro_liberty) $views] {
        read_liberty $liberty
    }
    read_verilog [lindex $files 0]
    if {$context eq "flat"} {
        read_verilog [lindex $files 3]
    }
    link_design $level
    read_spef [lindex $files 1]
    set copies {}
    if {$context eq "flat"} {
        set copies [lmap cell [get_cells -quiet -filter "ref_name == $partition"] { get_full_name $cell }]
        foreach copy $copies {
            read_spef -path $copy [lindex $files 4]
        }
    }
    set ::clock_tree_built 1
    read_sdc [lindex $files 2]
} message]} {
    give_up $message
}
if {$context eq "flat" && [llength $copies] != 4} {
    give_up "$top holds [llength $copies] copies of $partition, not 4"
}
# SRAMs and the partition's abstract are timed by their views and are no
# sinks of the tree.
set macros [concat [lmap liberty $::kit(macro_liberty) { file rootname [file tail $liberty] }] $partition]

proc number {value} {
    return [string is double -strict $value]
}

# clock arrival of every register, midway between early and late
set registers {}
set clock_of {}
set left_out 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $macros} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {![number $early] || ![number $late] || [llength $clocks] != 1} {
        incr left_out
        continue
    }
    set name [get_full_name $inst]
    dict set registers $name [expr {($early + $late) / 2.0}]
    dict set clock_of $name [get_name [lindex $clocks 0]]
}
if {![dict size $registers]} {
    give_up "no register has a clock arrival"
}
puts "[dict size $registers] registers timed, $left_out without one clock arrival left out"

# Port registers are those whose D (or SI) or output reaches a port through
# buffers and inverters alone. Inverters count because ASAP7's scan flops
# have only QN, which synthesis restores with one.
proc onward_loads {pin inside} {
    set loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_hierarchical] || [$other is_top_level_port] || ![$other is_load]} continue
        if {[{*}$inside [get_full_name $other]]} {
            lappend loads $other
        }
    }
    $connected finish
    return $loads
}

proc net_driver {pin inside} {
    set connected [$pin connected_pin_iterator]
    set driver ""
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_hierarchical] && ![$other is_top_level_port] && [$other is_driver]
                && [{*}$inside [get_full_name $other]]} {
            set driver $other
        }
    }
    $connected finish
    return $driver
}

proc passes {inst} {
    set cell [get_lib_cells -quiet -of_objects $inst]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc reached_registers {pin direction inside {depth 0}} {
    if {$depth > 32} {
        return {}
    }
    set found {}
    if {$direction eq "input"} {
        foreach load [onward_loads $pin $inside] {
            set inst [$load instance]
            set name [get_full_name $inst]
            if {[dict exists $::registers $name]} {
                if {[lindex [split [get_full_name $load] /] end] in {D SI}} {
                    lappend found $name
                }
            } elseif {[passes $inst]} {
                foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend found {*}[reached_registers $out input $inside [expr {$depth + 1}]]
                }
            }
        }
    } else {
        set driver [net_driver $pin $inside]
        if {$driver ne ""} {
            set inst [$driver instance]
            set name [get_full_name $inst]
            if {[dict exists $::registers $name]} {
                lappend found $name
            } elseif {[passes $inst]} {
                foreach in [get_pins -of_objects $inst -filter "direction == input"] {
                    lappend found {*}[reached_registers $in output $inside [expr {$depth + 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc anywhere {name} { return 1 }
proc within {copy name} { return [string match $copy/* $name] }
proc outside {copies name} {
    return [expr {[lindex [split $name /] 0] ni $copies}]
}

# registers on the level's own ports
proc top_port_registers {inside} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set found {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in $sources} continue
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        lappend found {*}[reached_registers [sta::get_port_pin $port] $direction $inside]
    }
    return [lsort -unique $found]
}

# registers on the pins of a partition copy, inside it or, with outward set,
# in the spine, where an output of the copy is an input
proc copy_port_registers {copy inside outward} {
    set found {}
    foreach pin [get_pins $copy/*] {
        if {[get_full_name $pin] eq "$copy/clk"} continue
        set direction [get_property $pin direction]
        if {$outward} {
            set direction [expr {$direction eq "input" ? "output" : "input"}]
        }
        lappend found {*}[reached_registers $pin $direction $inside]
    }
    return [lsort -unique $found]
}

proc mean_of {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [dict get $::registers $name]}]
    }
    return [expr {$sum / [llength $names]}]
}

proc of_clock {names clock} {
    set kept {}
    foreach name $names {
        if {[dict get $::clock_of $name] eq $clock} {
            lappend kept $name
        }
    }
    return $kept
}

proc all_of_clock {clock} {
    return [of_clock [dict keys $::clock_of] $clock]
}

# One row: a group of port registers against a reference arrival.
set rows {}
proc add_row {label group reference against limit} {
    if {![llength $group]} {
        give_up "$label has no port registers"
    }
    set times [lmap name $group { dict get $::registers $name }]
    set skew 0.0
    set farthest ""
    foreach name $group time $times {
        if {abs($time - $reference) >= $skew} {
            set skew [expr {abs($time - $reference)}]
            set farthest $name
        }
    }
    lappend ::rows [list $label [llength $group] [tcl::mathfunc::min {*}$times] [mean_of $group] \
                        [tcl::mathfunc::max {*}$times] $against $reference $skew $limit $farthest]
}

set clocks [lsort -unique [dict values $clock_of]]
switch $role {
    partition {
        set ports [top_port_registers anywhere]
        foreach clock $clocks {
            set group [of_clock $ports $clock]
            set period [get_property [get_clocks $clock] period]
            add_row "$clock ports" $group [mean_of [all_of_clock $clock]] "all registers" [allowance $period]
        }
    }
    top {
        set ports [top_port_registers anywhere]
        foreach clock $clocks {
            set group [of_clock $ports $clock]
            set period [get_property [get_clocks $clock] period]
            set limit [expr {$clock eq "clk" ? $top_limit : [allowance $period]}]
            add_row "$clock ports" $group [mean_of [all_of_clock $clock]] "all registers" $limit
        }
    }
    flat {
        set all_copies {}
        set period [get_property [get_clocks clk] period]
        foreach copy $copies {
            set group [copy_port_registers $copy [list within $copy] 0]
            lappend all_copies {*}$group
            set own {}
            foreach name [all_of_clock clk] {
                if {[within $copy $name]} {
                    lappend own $name
                }
            }
            add_row "$copy ports" $group [mean_of $own] "$copy registers" [allowance $period]
        }
        set reference [mean_of $all_copies]
        set spine [list outside $copies]
        add_row "clk ports" [of_clock [top_port_registers $spine] clk] $reference "partition ports" $top_limit
        set legs {}
        foreach copy $copies {
            lappend legs {*}[copy_port_registers $copy $spine 1]
        }
        add_row "spine legs" [of_clock [lsort -unique $legs] clk] $reference "partition ports" $top_limit
        foreach clock $clocks {
            if {$clock eq "clk"} continue
            set group [of_clock [top_port_registers $spine] $clock]
            add_row "$clock ports" $group [mean_of [all_of_clock $clock]] "all registers" \
                [allowance [get_property [get_clocks $clock] period]]
        }
    }
}

# report
puts ""
puts [format "%-14s %5s %8s %8s %8s  %-18s %9s %7s %7s  %s" group regs min mean max against reference skew limit verdict]
set failures 0
set worst ""
foreach row $rows {
    lassign $row label count low mean high against reference skew limit farthest
    set verdict [expr {$skew <= $limit ? "ok" : "MISS ($farthest)"}]
    if {$skew > $limit} {
        incr failures
    }
    if {$worst eq "" || $skew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
        set worst [list $skew $limit $label]
    }
    puts [format "%-14s %5d %8.1f %8.1f %8.1f  %-18s %9.1f %7.1f %7.1f  %s" $label $count $low $mean $high \
              $against $reference $skew $limit $verdict]
}
puts ""
set figures [format "%d groups, %d missed, nearest its limit %s at %.1f ps against %.1f" \
                 [llength $rows] $failures [lindex $worst 2] [lindex $worst 0] [lindex $worst 1]]
if {$failures} {
    puts "FAIL port clocks $context $corner: $figures"
    exit 1
}
puts "PASS port clocks $context $corner: $figures"
