# Census of one level's layout by kind, unit, SLVT, hold-buffer class and power
#
#   LEVEL=ce_antenna BUILD_DIR=build/ce_antenna STAGE=final CENSUS_DIR=out [POWER_FROM=RUN_FOLDER] \
#     $(PNR) -log census.log scripts/census.tcl   (PNR as tools/tools.mk sets it)

source [file join [file dirname [info script]] .. flow common procs.tcl]

proc give_up {text} {
    puts "FAIL census: $text"
    exit 1
}

set stage [env_or STAGE final]
set out_dir [file normalize [env_or CENSUS_DIR [file join $::build census_$stage]]]
file mkdir $out_dir
set hold_scenes [env_or HOLD_SCENES {ff ff_shift}]
set power_scene tt
set before_repair [env_or BEFORE_REPAIR 1]
set worst_paths [env_or CRPR_PATHS 3]

# design, with the fast corner for hold and the typical one for power
if {[catch { open_stage $stage {FF TT} 1 } message]} {
    give_up "opening $stage: $message"
}
set scene_names [lmap scene [sta::scenes] { $scene name }]
foreach scene [concat $hold_scenes $power_scene] {
    if {$scene ni $scene_names} {
        give_up "no scene $scene (scenes: $scene_names)"
    }
}

# The flow's final SPEF carries the extracted wires of the last stage.
set spef [file join $::build $stage.spef]
if {$stage eq "final"} {
    set spef [file join $::build $::flow(top).spef]
}
if {[file exists $spef]} {
    read_spef $spef
    set wires "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement (no SPEF for $stage)"
}

# Instance names of the synthesized netlist. Anything else was added by the
# layout.
set synth_file [file join $::build synth.v]
if {![file readable $synth_file]} {
    give_up "$synth_file is missing, so added cells cannot be told apart"
}
set handle [open $synth_file]
set synth_count 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\s+([A-Za-z_]\w*)\s+\\?(\S+)\s+\($} $line -> master name]} {
        set synthesized($name) 1
        incr synth_count
    }
}
close $handle
if {!$synth_count} {
    give_up "no instance read from $synth_file"
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc is_added {inst} {
    return [expr {![info exists ::synthesized([plain_name $inst])]}]
}

proc master_base {master} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}]
}

proc is_buffer_master {master} {
    return [regexp {^(BUF|HB\d|INV|CKINV)} [master_base $master]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc has_port {net direction} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq $direction} {
            return 1
        }
    }
    return 0
}

# kinds
set kind_order {flop flop_inverter clock_gate clock_buffer hold_buffer port_buffer repair_buffer
    repair_logic logic tie spare sram partition tap fill decap}
set placed_kinds {flop flop_inverter clock_gate clock_buffer hold_buffer port_buffer repair_buffer
    repair_logic logic tie spare}

proc flop_output {iterm} {
    if {$iterm eq "NULL"} {
        return 0
    }
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]
                  && [[$iterm getMTerm] getName] eq "QN"}]
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return [expr {$name eq $::flow(sram_master) ? "sram" : "partition"}]
    }
    if {[physical_only $master]} {
        if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
            return tap
        }
        return [expr {[string match DECAP* $name] ? "decap" : "fill"}]
    }
    if {[string match spare_* [$inst getName]]} {
        return spare
    }
    if {[string match ICG* $name]} {
        return clock_gate
    }
    if {[$master isSequential]} {
        return flop
    }
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        return tie
    }
    foreach net [output_nets $inst] {
        if {[$net getSigType] eq "CLOCK"} {
            return clock_buffer
        }
    }
    set base [master_base $master]
    if {[string match INV* $base] && [input_net $inst] ne "NULL" && [flop_output [net_driver [input_net $inst]]]} {
        return flop_inverter
    }
    if {![is_added $inst]} {
        return logic
    }
    if {![is_buffer_master $master]} {
        return repair_logic
    }
    set in [input_net $inst]
    set on_port [expr {$in ne "NULL" && [has_port $in INPUT]}]
    foreach net [output_nets $inst] {
        if {[has_port $net OUTPUT]} {
            set on_port 1
        }
    }
    if {[string match hold* [$inst getName]] || ([string match HB* $base] && !$on_port)} {
        return hold_buffer
    }
    return [expr {$on_port ? "port_buffer" : "repair_buffer"}]
}

set instances [[block] getInsts]
foreach inst $instances {
    set kind($inst) [kind_of $inst]
}

# units
# A synthesized cell's unit is the prefix of its name. A cell that the
# layout added takes the unit of the synthesized cells that it drives,
# through other added cells, and failing those of what drives it.
proc name_unit {inst} {
    if {[[$inst getMaster] isBlock] && $::kind($inst) eq "partition"} {
        return [plain_name $inst]
    }
    set name [plain_name $inst]
    set dot [string first . $name]
    return [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]
}

proc forward_units {inst depth} {
    if {[info exists ::forward($inst)]} {
        return $::forward($inst)
    }
    set units {}
    if {$depth < 64} {
        foreach net [output_nets $inst] {
            foreach load [net_loads $net] {
                set other [$load getInst]
                if {[is_added $other] && $::kind($other) ni {tap fill decap}} {
                    lappend units {*}[forward_units $other [expr {$depth + 1}]]
                } else {
                    lappend units [name_unit $other]
                }
            }
        }
    }
    set ::forward($inst) [lsort -unique $units]
    return $::forward($inst)
}

proc backward_units {inst depth} {
    set in [input_net $inst]
    if {$in eq "NULL" || $depth >= 64} {
        return {}
    }
    set driver [net_driver $in]
    if {$driver eq "NULL"} {
        return {}
    }
    set other [$driver getInst]
    if {[is_added $other]} {
        return [backward_units $other [expr {$depth + 1}]]
    }
    return [list [name_unit $other]]
}

set unassigned 0
set shared 0
foreach inst $instances {
    if {$kind($inst) in {tap fill decap}} {
        set unit($inst) physical
        continue
    }
    if {![is_added $inst]} {
        set unit($inst) [name_unit $inst]
        continue
    }
    set units [forward_units $inst 0]
    if {![llength $units]} {
        set units [backward_units $inst 0]
    }
    if {[llength $units] == 1} {
        set unit($inst) [lindex $units 0]
    } elseif {[llength $units] > 1} {
        set unit($inst) shared
        incr shared
    } else {
        set unit($inst) unassigned
        incr unassigned
    }
}

# tables by kind and unit
proc add {table key field value} {
    upvar #0 $table rows
    if {![info exists rows($key,$field)]} {
        set rows($key,$field) 0
    }
    set rows($key,$field) [expr {$rows($key,$field) + $value}]
}

proc value {table key field} {
    upvar #0 $table rows
    return [expr {[info exists rows($key,$field)] ? $rows($key,$field) : 0}]
}

set placed 0
set slvt 0
set added_cells 0
set hold_masters {}
set port_hold_masters 0
foreach inst $instances {
    set master [$inst getMaster]
    set area [instance_area $inst]
    set is_slvt [string match $::kit(slvt_cells) [$master getName]]
    set k $kind($inst)
    set u $unit($inst)
    add by_kind $k cells 1
    add by_kind $k area $area
    add by_kind $k slvt $is_slvt
    add by_unit_kind "$u $k" cells 1
    add by_unit_kind "$u $k" area $area
    if {$k in $placed_kinds} {
        incr placed
        incr slvt $is_slvt
        add by_unit $u cells 1
        add by_unit $u area $area
        add by_unit $u slvt $is_slvt
        if {[is_added $inst]} {
            incr added_cells
        }
    }
    if {$k eq "hold_buffer"} {
        dict incr hold_masters [$master getName]
    }
    if {$k eq "port_buffer" && [string match HB* [$master getName]]} {
        incr port_hold_masters
    }
}

# The flow's count of placed cells leaves out macros and physical-only cells.
set flow_cells 0
foreach inst $instances {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_only $master]} {
        incr flow_cells
    }
}
if {$flow_cells != $placed} {
    give_up "the kinds hold $placed placed cells, the flow counts $flow_cells"
}
set metrics_cells ""
set metrics [file join $::reports metrics.tsv]
if {[file readable $metrics]} {
    set handle [open $metrics]
    foreach line [split [read $handle] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq $::level && [lindex $fields 1] eq $stage} {
            regexp {cells (\d+)} $line -> metrics_cells
        }
    }
    close $handle
}

set units_seen [lsort -unique [lmap inst $instances { expr {$unit($inst) eq "physical" ? [continue] : $unit($inst)} }]]

proc csv_field {value} {
    if {[regexp {[,"\n]} $value]} {
        return "\"[string map {\" \"\"} $value]\""
    }
    return $value
}

proc write_csv {file header rows} {
    set handle [open $file w]
    puts $handle [join $header ,]
    foreach row $rows {
        puts $handle [join [lmap field $row { csv_field $field }] ,]
    }
    close $handle
}

set rows {}
foreach k $kind_order {
    if {![value by_kind $k cells]} continue
    lappend rows [list $k [value by_kind $k cells] [format %.2f [value by_kind $k area]] \
                      [expr {$k in $placed_kinds ? "yes" : "no"}] [value by_kind $k slvt]]
}
write_csv [file join $out_dir kinds.csv] {kind cells area_um2 placed slvt_cells} $rows

set rows {}
foreach u $units_seen {
    foreach k $kind_order {
        if {![value by_unit_kind "$u $k" cells]} continue
        lappend rows [list $u $k [value by_unit_kind "$u $k" cells] [format %.2f [value by_unit_kind "$u $k" area]]]
    }
}
foreach u {physical} {
    foreach k {tap fill decap} {
        if {![value by_unit_kind "$u $k" cells]} continue
        lappend rows [list $u $k [value by_unit_kind "$u $k" cells] [format %.2f [value by_unit_kind "$u $k" area]]]
    }
}
write_csv [file join $out_dir units.csv] {unit kind cells area_um2} $rows

set rows {}
foreach u $units_seen {
    set cells [value by_unit $u cells]
    lappend rows [list $u $cells [value by_unit $u slvt] [format %.1f [expr {100.0 * [value by_unit $u slvt] / max(1, $cells)}]] \
                      [format %.2f [expr {100.0 * [value by_unit $u slvt] / max(1, $placed)}]]]
}
lappend rows [list all $placed $slvt [format %.1f [expr {100.0 * $slvt / max(1, $placed)}]] [format %.2f [expr {100.0 * $slvt / max(1, $placed)}]]]
write_csv [file join $out_dir slvt.csv] {unit placed_cells slvt_cells slvt_pct_of_unit slvt_pct_of_all_placed} $rows

# hold chains
# Hold buffers that drive one another form a chain. A chain starts where
# its first buffer's input comes from, walking back through port and repair
# buffers, and ends at the pins that its buffers and the buffers after them
# drive.
set holds {}
foreach inst $instances {
    if {$kind($inst) eq "hold_buffer"} {
        lappend holds $inst
        set parent($inst) $inst
    }
}

proc find_root {inst} {
    while {$::parent($inst) ne $inst} {
        set ::parent($inst) $::parent($::parent($inst))
        set inst $::parent($inst)
    }
    return $inst
}

foreach inst $holds {
    foreach net [output_nets $inst] {
        foreach load [net_loads $net] {
            set other [$load getInst]
            if {$kind($other) eq "hold_buffer"} {
                set a [find_root $inst]
                set b [find_root $other]
                if {$a ne $b} {
                    set parent($a) $b
                }
            }
        }
    }
}
set chains {}
foreach inst $holds {
    set root [find_root $inst]
    if {![info exists members($root)]} {
        lappend chains $root
    }
    lappend members($root) $inst
}

proc is_pass_through {inst} {
    return [expr {[is_added $inst] && $::kind($inst) in {hold_buffer port_buffer repair_buffer}}]
}

proc chain_start {inst depth} {
    set in [input_net $inst]
    if {$in eq "NULL"} {
        return none
    }
    if {[has_port $in INPUT]} {
        return port
    }
    set driver [net_driver $in]
    if {$driver eq "NULL" || $depth >= 64} {
        return none
    }
    set other [$driver getInst]
    if {[is_pass_through $other]} {
        return [chain_start $other [expr {$depth + 1}]]
    }
    # An SI fed through the flop's own inverter still shifts from a flop.
    switch -- $::kind($other) {
        flop - flop_inverter { return flop }
        sram { return sram }
        partition { return partition }
    }
    return logic
}

# Ends as {kind pin} pairs, the pin a name for the timer where there is one
proc chain_ends {inst depth} {
    set ends {}
    foreach net [output_nets $inst] {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [list output [$bterm getName]]
            }
        }
        foreach load [net_loads $net] {
            set other [$load getInst]
            set pin "[$other getName]/[string map {[ \\[ ] \\]} [[$load getMTerm] getName]]"
            if {[is_pass_through $other] && $depth < 64} {
                lappend ends {*}[chain_ends $other [expr {$depth + 1}]]
            } elseif {$::kind($other) eq "flop"} {
                lappend ends [list [expr {[[$load getMTerm] getName] eq "SI" ? "si" : "data"}] $pin]
            } elseif {$::kind($other) in {sram partition}} {
                lappend ends [list $::kind($other) $pin]
            } else {
                lappend ends [list logic {}]
            }
        }
    }
    return $ends
}

set classes {shift functional port sram partition output other}
foreach class $classes {
    set class_buffers($class) {}
    set class_chains($class) 0
    set class_pins($class) {}
    set class_mixed($class) 0
    set class_logic($class) 0
    set class_examples($class) {}
}
foreach root $chains {
    set starts {}
    set ends {}
    foreach inst $members($root) {
        set in [input_net $inst]
        set driver [expr {$in eq "NULL" ? "NULL" : [net_driver $in]}]
        if {$driver eq "NULL" || $kind([$driver getInst]) ne "hold_buffer"} {
            lappend starts [chain_start $inst 0]
            lappend ends {*}[chain_ends $inst 0]
        }
    }
    set end_kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    if {"port" in $starts} {
        set class port
    } elseif {"sram" in $end_kinds} {
        set class sram
    } elseif {"partition" in $end_kinds} {
        set class partition
    } elseif {"si" in $end_kinds && "flop" in $starts} {
        set class shift
    } elseif {"data" in $end_kinds} {
        set class functional
    } elseif {"output" in $end_kinds} {
        set class output
    } else {
        set class other
    }
    lappend class_buffers($class) {*}$members($root)
    incr class_chains($class)
    if {[llength $class_examples($class)] < 3} {
        lappend class_examples($class) "[plain_name $root] starts at [join [lsort -unique $starts] /], ends at [join $end_kinds /]"
    }
    if {[llength [lsearch -all -inline -not $end_kinds logic]] > 1} {
        incr class_mixed($class)
    }
    if {"logic" in $end_kinds} {
        incr class_logic($class)
    }
    foreach end $ends {
        if {[lindex $end 1] ne ""} {
            lappend class_pins($class) [lindex $end 1]
        }
    }
}
set class_list {}
foreach class $classes {
    set class_pins($class) [lsort -unique $class_pins($class)]
    set pins {}
    foreach name $class_pins($class) {
        if {[string first / $name] < 0} {
            set pin [get_ports -quiet $name]
        } else {
            set pin [get_pins -quiet $name]
        }
        if {$pin eq ""} {
            give_up "the timer has no pin $name"
        }
        lappend pins $pin
    }
    set class_timer_pins($class) $pins
    if {[llength $class_buffers($class)]} {
        lappend class_list $class
    }
}

# Hold slack of each end pin in one scene, as a dict of pin name to ps.
# An end that the timer does not reach is left out, and counted apart.
proc end_slacks {pins scene} {
    set slacks [dict create]
    if {![llength $pins]} {
        return $slacks
    }
    set ends [find_timing_paths -path_delay min -to $pins -scenes $scene \
                  -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} continue
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

proc worst_of {slacks} {
    set values [dict values $slacks]
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc figure {value} {
    return [expr {$value eq "" ? "none" : [format %.2f $value]}]
}

proc count_below {slacks limit} {
    set count 0
    foreach value [dict values $slacks] {
        if {$value < $limit} {
            incr count
        }
    }
    return $count
}

set bins {{-inf 0} {0 5} {5 10} {10 20} {20 30} {30 50} {50 100} {100 inf}}
proc bin_label {bin} {
    lassign $bin low high
    if {$low eq "-inf"} { return "<$high" }
    if {$high eq "inf"} { return ">=$low" }
    return "$low..$high"
}

# slack on the layout
set histogram_rows {}
foreach class $class_list {
    foreach scene $hold_scenes {
        set routed($class,$scene) [end_slacks $class_timer_pins($class) $scene]
        foreach bin $bins {
            lassign $bin low high
            set count 0
            foreach value [dict values $routed($class,$scene)] {
                if {($low eq "-inf" || $value >= $low) && ($high eq "inf" || $value < $high)} {
                    incr count
                }
            }
            lappend histogram_rows [list $class $scene [bin_label $bin] $count]
        }
    }
}
write_csv [file join $out_dir hold_histogram.csv] {class scene slack_ps count} $histogram_rows

# Clock reconvergence credit and the shared part of the clock paths on the
# worst paths of each class, read from the expanded report
proc clock_points {text} {
    set launch {}
    set capture {}
    set section launch
    set credit ""
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            set section capture
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
            set credit $delay
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
            lappend $section [list $pin $time]
        }
    }
    set common ""
    set launch_time ""
    set capture_time ""
    foreach point $launch {
        lassign $point pin time
        foreach other $capture {
            if {[lindex $other 0] eq $pin} {
                set common $pin
                set launch_time $time
                set capture_time [lindex $other 1]
            }
        }
    }
    return [list $credit $common $launch_time $capture_time]
}

set crpr_rows {}
foreach class $class_list {
    foreach scene $hold_scenes {
        set ordered [lsort -real -stride 2 -index 1 $routed($class,$scene)]
        foreach {name slack} [lrange $ordered 0 [expr {2 * $worst_paths - 1}]] {
            set pattern [string map {[ \\[ ] \\]} $name]
            set pin [expr {[string first / $name] < 0 ? [get_ports $pattern] : [get_pins $pattern]}]
            with_output_to_variable text {
                report_checks -path_delay min -to $pin -scenes $scene -format full_clock_expanded -digits 2
            }
            lassign [clock_points $text] credit common launch_time capture_time
            if {$credit eq ""} {
                set credit 0
            }
            sta::set_crpr_enabled 0
            set without [worst_of [end_slacks [list $pin] $scene]]
            sta::set_crpr_enabled 1
            if {$common eq ""} {
                set common none
            }
            lappend crpr_rows [list $class $scene $name [format %.2f $slack] [figure $without] $credit $common $launch_time $capture_time]
        }
    }
}
write_csv [file join $out_dir crpr.csv] \
    {class scene endpoint hold_slack_ps slack_without_crpr_ps crpr_ps common_pin common_launch_arrival_ps common_capture_arrival_ps} $crpr_rows

# power, before the trials change the netlist
set power_source ""
set power_from [env_or POWER_FROM ""]
if {$power_from ne ""} {
    set table [file join $power_from power instances.tsv]
    if {![file readable $table]} {
        give_up "no power table at $table"
    }
    set handle [open $table]
    gets $handle header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        give_up "$table starts with an unknown header: $header"
    }
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            give_up "$table line $number is not read: $line"
        }
        set power([string map {\\ {}} [lindex $fields 0]]) [lrange $fields 2 5]
    }
    close $handle
    set workload ""
    set report [file join $power_from report.json]
    if {[file readable $report]} {
        set handle [open $report]
        set text [read $handle]
        close $handle
        regexp {"workload_ns":\s*([\d.eE+-]+)} $text -> workload
        regexp {"power_mw":\s*([\d.eE+-]+)} $text -> signoff_power
    }
    set power_source "sign-off workload activity at TT ([file tail $table] of $power_from[expr {$workload ne "" ? ", $workload ns" : ""}])"
} else {
    set power_source "DEFAULT activity at TT (report_power's global 0.1 toggle rate), no workload activity was given"
}
set power_missing 0
foreach scene [sta::scenes] {
    if {[$scene name] eq $power_scene} {
        set timer_scene $scene
    }
}
foreach inst $instances {
    if {$kind($inst) in {tap fill decap}} continue
    if {$power_from ne ""} {
        set name [plain_name $inst]
        if {![info exists power($name)]} {
            incr power_missing
            continue
        }
        set figures $power($name)
    } else {
        set figures [sta::instance_power [get_cells [$inst getName]] $timer_scene]
    }
    lassign $figures internal switching leakage total
    foreach field {internal switching leakage total} {
        add power_kind $kind($inst) $field [set $field]
        add power_unit $unit($inst) $field [set $field]
        add power_unit_kind "$unit($inst) $kind($inst)" $field [set $field]
    }
}
set rows {}
foreach k $kind_order {
    if {![value by_kind $k cells] || $k in {tap fill decap}} continue
    lappend rows [list kind $k {*}[lmap field {internal switching leakage total} { format %.4f [expr {1e3 * [value power_kind $k $field]}] }]]
}
foreach u $units_seen {
    lappend rows [list unit $u {*}[lmap field {internal switching leakage total} { format %.4f [expr {1e3 * [value power_unit $u $field]}] }]]
}
foreach u $units_seen {
    foreach k $kind_order {
        if {![value by_unit_kind "$u $k" cells] || $k in {tap fill decap}} continue
        lappend rows [list unit_kind "$u $k" {*}[lmap field {internal switching leakage total} { format %.4f [expr {1e3 * [value power_unit_kind "$u $k" $field]}] }]]
    }
}
write_csv [file join $out_dir power.csv] {table name internal_mw switching_mw leakage_mw total_mw} $rows

# Before repair: each class's hold buffers come out in a trial that is
# undone, and the same end pins are timed on placement estimates. The list
# given to remove_buffers must never be empty, because an empty one strips
# every buffer, the clock tree's too.
set trial_failures {}
if {$before_repair} {
    estimate_parasitics -placement
    foreach class $class_list {
        foreach scene $hold_scenes {
            set estimated($class,$scene) [end_slacks $class_timer_pins($class) $scene]
        }
    }
    foreach class $class_list {
        set names [lmap inst $class_buffers($class) { $inst getName }]
        set cells [lmap name $names { get_cells -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]] }]
        set cells [lsearch -all -inline -not $cells {}]
        if {![llength $names] || [llength $cells] != [llength $names]} {
            give_up "$class: [llength $cells] of [llength $names] hold buffers found by the timer"
        }
        set count_before [llength [[block] getInsts]]
        begin_trial
        remove_buffers $cells
        set removed [expr {$count_before - [llength [[block] getInsts]]}]
        puts "before repair, $class: [llength $cells] hold buffers listed, $removed cells removed"
        if {$removed == [llength $cells]} {
            estimate_parasitics -placement
            foreach scene $hold_scenes {
                set before($class,$scene) [end_slacks $class_timer_pins($class) $scene]
            }
        } else {
            lappend trial_failures "$class: remove_buffers took out $removed cells for a list of [llength $cells]"
        }
        end_trial -undo
        if {[llength [[block] getInsts]] != $count_before} {
            give_up "$class: the trial was not undone"
        }
    }
}

set rows {}
foreach class $class_list {
    foreach scene $hold_scenes {
        set row [list $class $scene [llength $class_buffers($class)] $class_chains($class) \
                     [llength $class_timer_pins($class)] [dict size $routed($class,$scene)] \
                     [figure [worst_of $routed($class,$scene)]] \
                     [count_below $routed($class,$scene) 0] [count_below $routed($class,$scene) 20]]
        if {$before_repair && [info exists before($class,$scene)]} {
            lappend row [figure [worst_of $estimated($class,$scene)]] \
                [figure [worst_of $before($class,$scene)]] \
                [count_below $before($class,$scene) 0] [count_below $before($class,$scene) 20] \
                [dict size $before($class,$scene)]
        } elseif {$before_repair} {
            lappend row [figure [worst_of $estimated($class,$scene)]] FAILED - - -
        } else {
            lappend row - - - - -
        }
        lappend rows $row
    }
}
write_csv [file join $out_dir hold_classes.csv] \
    {class scene buffers chains end_pins timed_ends worst_ps below_0 below_20 estimated_with_buffers_worst_ps before_repair_worst_ps before_below_0 before_below_20 before_timed_ends} $rows

# summary
set handle [open [file join $out_dir summary.txt] w]
puts $handle "Census of $::level at $stage, written by scripts/census.tcl"
puts $handle ""
puts $handle [format "%-15s %8s %11s %8s %7s" kind cells area_um2 placed slvt]
foreach k $kind_order {
    if {![value by_kind $k cells]} continue
    puts $handle [format "%-15s %8d %11.1f %8s %7d" $k [value by_kind $k cells] [value by_kind $k area] \
                      [expr {$k in $placed_kinds ? "yes" : "no"}] [value by_kind $k slvt]]
}
puts $handle [format "placed cells %d (the flow's rule gives %d%s), of which %d added by the layout and %d SLVT (%.1f%%)" \
                  $placed $flow_cells [expr {$metrics_cells ne "" ? ", the run table $metrics_cells" : ""}] \
                  $added_cells $slvt [expr {100.0 * $slvt / max(1, $placed)}]]
puts $handle "synthesized netlist: $synth_count instances"
puts $handle "hold buffer masters: $hold_masters"
puts $handle "port buffers on hold cell masters: $port_hold_masters"
puts $handle "added cells by the unit that they drive: $shared drive several units (shared), $unassigned could not be assigned"
puts $handle ""
puts $handle [format "%-16s %8s %11s %7s %7s" unit cells area_um2 slvt "slvt %"]
foreach u $units_seen {
    set cells [value by_unit $u cells]
    puts $handle [format "%-16s %8d %11.1f %7d %6.1f%%" $u $cells [value by_unit $u area] [value by_unit $u slvt] \
                      [expr {100.0 * [value by_unit $u slvt] / max(1, $cells)}]]
}
puts $handle ""
puts $handle "Hold buffers by class, wires $wires"
puts $handle [format "%-11s %-9s %7s %6s %5s %5s %8s %5s %5s %9s %9s %5s %5s" \
                  class scene buffers chains ends timed worst "<0" "<20" "est.worst" "before" "<0" "<20"]
foreach row $rows {
    puts $handle [format "%-11s %-9s %7s %6s %5s %5s %8s %5s %5s %9s %9s %5s %5s" {*}[lrange $row 0 12]]
}
foreach class $class_list {
    set untimed [expr {[llength $class_timer_pins($class)] - [dict size $routed($class,[lindex $hold_scenes 0])]}]
    puts $handle [format "%s: %d chains end at more than one kind of pin, %d reach logic before an end point, %d end pins not timed" \
                      $class $class_mixed($class) $class_logic($class) $untimed]
    if {$class eq "other"} {
        puts $handle "  such as [join $class_examples($class) {; }]"
    }
}
puts $handle "Before repair is timed on placement estimates, the routed figures on $wires."
foreach failure $trial_failures {
    puts $handle "FAILED before repair, $failure"
}
puts $handle ""
puts $handle "Power, $power_source"
if {$power_from ne ""} {
    puts $handle "instances without a figure: $power_missing"
    if {[info exists signoff_power]} {
        puts $handle [format "sign-off total %.3f mW, which adds the SRAMs' stated power to their Liberty figures" $signoff_power]
    }
}
puts $handle [format "%-16s %10s %10s %10s %10s" unit internal switching leakage total]
set sum 0.0
foreach u $units_seen {
    puts $handle [format "%-16s %10.4f %10.4f %10.4f %10.4f" $u {*}[lmap field {internal switching leakage total} { expr {1e3 * [value power_unit $u $field]} }]]
    set sum [expr {$sum + [value power_unit $u total]}]
}
puts $handle [format "sum of instances %.4f mW, SRAMs and partitions included (mW throughout)" [expr {1e3 * $sum}]]
puts $handle ""
puts $handle [format "%-16s %10s %10s %10s %10s" kind internal switching leakage total]
foreach k $kind_order {
    if {![value by_kind $k cells] || $k in {tap fill decap}} continue
    puts $handle [format "%-16s %10.4f %10.4f %10.4f %10.4f" $k {*}[lmap field {internal switching leakage total} { expr {1e3 * [value power_kind $k $field]} }]]
}
close $handle

set handle [open [file join $out_dir summary.txt]]
puts [read $handle]
close $handle
puts "census of $::level $stage written to $out_dir"
if {[llength $trial_failures]} {
    give_up [join $trial_failures "; "]
}
