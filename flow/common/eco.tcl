# Timing ECO on the routed database, passed on unchanged where nothing misses

source [file join [file dirname [info script]] procs.tcl]

open_stage route {SS FF} 1
run_hook eco

set_routing_layers -signal $::flow(signal_layers) -clock $::flow(clock_layers)
set_global_routing_layer_adjustment $::flow(signal_layers) $::flow(layer_adjustment)
read_spef [file join $::build route.spef]

# The ECO margins are in ps, as the constraints are.
set setup_margin [env_or ECO_SETUP_MARGIN $::flow(eco_setup_margin)]
set hold_margin [env_or ECO_HOLD_MARGIN $::flow(eco_hold_margin)]
proc eco_misses {setup_margin hold_margin} {
    set setup [expr {[sta::worst_slack_cmd max] / 1e-12}]
    set hold [expr {[sta::worst_slack_cmd min] / 1e-12}]
    return [list [expr {$setup < $setup_margin}] [expr {$hold < $hold_margin}] [electrical_violations] $setup $hold]
}

# The timer takes nets under case analysis as constant, so the scan enable's
# tree has no slew in either mode, and a routed INVx1 in it reached 338 ps
# at sign-off. The case analysis is lifted while electrical violations are
# counted and repaired, as at placement, and read again after.
proc lift_case_analysis {} {
    unset_case_analysis [get_ports $::flow(mode_ports)]
}

proc restore_case_analysis {} {
    read_sdc -mode func $::sdc_file
    read_sdc -mode shift [file join $::flow_root constraints $::level.shift.sdc]
}

proc electrical_violations {} {
    lift_case_analysis
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                     + [sta::max_fanout_violation_count]}]
    restore_case_analysis
    return $count
}

lassign [eco_misses $setup_margin $hold_margin] setup_missed hold_missed electrical setup hold
puts [format "eco: setup %.1f ps, hold %.1f ps against margins of %.1f and %.1f, %d electrical violations" \
    $setup $hold $setup_margin $hold_margin $electrical]
report_stage eco_before_repair

if {!$setup_missed && !$hold_missed && !$electrical} {
    puts "eco: nothing to repair"
    save_stage eco
    report_stage eco [list repaired none]
    exit
}

# what each net connects, and where, before the repair
proc net_pins {} {
    set pins {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set ends {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                              [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend ends [list [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $ends]
    }
    return $pins
}

set before [net_pins]
set places {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

global_route -start_incremental

# Electrical repair first, since a slow edge also costs setup.
if {$electrical} {
    lift_case_analysis
    repair_design
    restore_case_analysis
}
if {$setup_missed} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
}
lassign [eco_misses $setup_margin $hold_margin] setup_missed hold_missed
if {$hold_missed} {
    if {[info exists ::flow(held_ports)]} {
        hold_port_nets $::flow(held_ports) 0
    }
    allow_hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_cell_moves
    apply_dont_use
    if {[info exists ::flow(held_ports)]} {
        hold_port_nets $::flow(held_ports) 1
    }
}

# Only new and resized cells are legalized, so that the routes of the rest
# stay valid.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
            && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of the nets whose ends changed are taken out, and the router fills
# them in again around the others.
set after [net_pins]
set rerouted 0
dict for {name ends} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $ends} {
        continue
    }
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        incr added
    }
}
set changed [expr {[dict size $places] - [llength $locked]}]
puts "eco: $added cells added, $changed resized or removed, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file [file join $::reports eco_congestion.rpt]

lassign [split $::flow(signal_layers) -] bottom top
detailed_route -output_drc [file join $::reports eco_drc.rpt] \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [detailed_route_num_drvs]
save_stage eco
if {$violations} {
    append_metrics "$::level\teco\tdrc $violations"
    error "the ECO route left $violations violations, see [file join $::reports eco_drc.rpt]"
}

extract_for_timing [file join $::build eco.spef]
report_stage eco [list added $added resized $changed rerouted $rerouted drc $violations]
