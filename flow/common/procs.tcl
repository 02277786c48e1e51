# Procedures shared by the layout stages of both levels

set ::flow_root [file normalize [file join [file dirname [info script]] .. ..]]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# run context
set ::level [env_or LEVEL ce_antenna]
set ::threads [env_or THREADS 4]
set ::build [file normalize [env_or BUILD_DIR [file join $::flow_root build $::level]]]
set ::reports [file join $::build reports]
file mkdir $::reports
set_thread_count $::threads

source [file join $::flow_root flow common kit.tcl]
source [file join $::flow_root flow $::level settings.tcl]

# Liberty files of one corner (SS, TT or FF), partitions' views included
proc corner_libraries {corner} {
    set files {}
    foreach vt $::kit(vts) {
        foreach template $::kit(liberty_templates) {
            lappend files [file join $::kit(liberty_dir) [format $template $vt $corner]]
        }
    }
    foreach macro $::kit(macro_liberty) {
        lappend files $macro
    }
    foreach view $::flow(partition_views) {
        lappend files [format $view [string tolower $corner]]
    }
    return $files
}

proc read_libraries {corners} {
    if {[llength $corners] == 1} {
        foreach file [corner_libraries [lindex $corners 0]] {
            read_liberty $file
        }
        return
    }
    define_corners {*}[lmap corner $corners { string tolower $corner }]
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner [string tolower $corner] $file
        }
    }
}

proc read_constraints {} {
    set sdc [env_or SDC_FILE [file join $::flow_root constraints $::level.func.sdc]]
    if {![file exists $sdc]} {
        error "no constraints at $sdc"
    }
    set ::sdc_file $sdc
    read_sdc -mode func $sdc
}

# Shift mode as a second set of scenes beside the functional ones, so that
# every repair behind the tree sees both. Scan inputs have no minimum delay
# in shift, where the functional SDC gives them 20 ps, and hold repaired in
# functional mode alone left their first flops short at the fast corner.
proc read_shift_mode {corners} {
    set sdc [file join $::flow_root constraints $::level.shift.sdc]
    if {![file exists $sdc]} {
        error "no constraints at $sdc"
    }
    read_sdc -mode shift $sdc
    foreach corner $corners {
        define_scene [string tolower $corner]_shift -mode shift -liberty [corner_libraries $corner]
    }
}

proc set_wire_values {} {
    source $::kit(rc_file)
    # The platform prices clock wires at the M2 to M4 average. The tree runs
    # on M5 and above, which has less than half that resistance.
    set_wire_rc -clock -layer $::kit(clock_wire_layer)
}

proc apply_dont_use {} {
    set_dont_use $::kit(dont_use)
}

# The hold delay cells stay barred but for hold repair.
proc allow_hold_cells {} {
    unset_dont_use $::kit(hold_cells)
}

# Load the database that an earlier stage saved, with libraries and SDC.
# Behind the tree the SDC is read with the tree built, as sign-off reads it.
proc open_stage {previous {corners SS} {tree_built 0}} {
    set odb [file join $::build $previous.odb]
    if {![file exists $odb]} {
        error "stage $previous has not been run: $odb is missing"
    }
    read_db $odb
    read_libraries $corners
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
        read_shift_mode $corners
    }
    set_wire_values
    apply_dont_use
}

# Extract the routed wires and time with them
proc extract_for_timing {spef} {
    define_process_corner -ext_model_index 0 rc
    extract_parasitics -ext_model_file $::kit(rcx_rules)
    write_spef $spef
    read_spef $spef
}

proc save_stage {stage} {
    write_db [file join $::build $stage.odb]
    write_def [file join $::build $stage.def]
}

proc run_hook {name} {
    set hook [file join $::flow_root [env_or HOOK_DIR tools/hooks] $name.tcl]
    if {[file exists $hook]} {
        puts "hook $hook"
        uplevel #0 [list source $hook]
    }
}

# A dictionary of settings as command options
proc options {settings} {
    set words {}
    dict for {key value} $settings {
        lappend words -$key $value
    }
    return $words
}

proc block {} {
    return [ord::get_db_block]
}

proc dbu {} {
    return [[block] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
    return [expr {round($microns * [dbu])}]
}

proc to_microns {units} {
    return [expr {double($units) / [dbu]}]
}

# Round a length in microns down to a multiple of a step
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_area {inst} {
    set master [$inst getMaster]
    return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# Taps, fill and decap cells
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
        || [$master getName] in $::kit(fill_cells)}]
}

# Placed area of cells and macros, leaving out physical-only cells
proc design_area {} {
    set total 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} {
            continue
        }
        set total [expr {$total + [instance_area $inst]}]
    }
    return $total
}

proc core_area {} {
    set core [[block] getCoreArea]
    return [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
}

# Timing and size of a stage, in its own report and one line of the run table
proc report_stage {stage {extra {}}} {
    set file [file join $::reports $stage.rpt]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set tns [sta::total_negative_slack_cmd max]
    set area [design_area]
    set utilization [expr {100.0 * $area / [core_area]}]
    set cells 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    with_output_to_variable text {
        report_design_area
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
        report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set out [open $file w]
    puts $out $text
    close $out
    set line [format "%s\t%s\tWNS %.1f\tTNS %.1f\thold %.1f\tarea %.1f\tutil %.1f\tcells %d\tslvt %.1f%%" \
        $::level $stage [expr {$setup / 1e-12}] [expr {$tns / 1e-12}] [expr {$hold / 1e-12}] \
        $area $utilization $cells [expr {100.0 * $slvt / max(1, $cells)}]]
    foreach {key value} $extra {
        append line "\t$key $value"
    }
    append_metrics $line
}

# The repair may spend SLVT cells up to a share of the placed cells, and a
# stage that goes past it stops.
proc check_slvt_share {stage} {
    set cells 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set cap [expr {int(floor($::flow(slvt_share) * $cells))}]
    puts "slvt: $slvt of $cells placed cells after $stage, cap $cap"
    if {$slvt > $cap} {
        error "slvt: $slvt SLVT cells after $stage, over the cap of $cap"
    }
}

proc append_metrics {line} {
    puts $line
    set out [open [file join $::reports metrics.tsv] a]
    puts $out $line
    close $out
}

# Nets that run over a partition on M7 between a port and its register, as
# the LLR legs do. Repair would break such a net with buffers that only the
# spine has rows for, and the detour then crowds the channel, so these nets
# are left as they are. Without port buffers the port's own net is held,
# with them the net on the register's side of the buffer.
proc hold_port_nets {patterns hold} {
    set count 0
    foreach bterm [[block] getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        set inner $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match *BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
                set other [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
                set inner [[$inst findITerm $other] getNet]
            }
        }
        $net setDoNotTouch 0
        $inner setDoNotTouch $hold
        incr count
    }
    return $count
}

# Fences keep units in their places through global placement, and are lifted
# for the later steps. The tree and the repairs add cells that join no group,
# and with the fences standing these were legalized outside them, so that the
# LLR pipeline's clock leaves ran 125 um from the spine to their registers.
proc release_fences {} {
    set count [llength [[block] getRegions]]
    foreach group [[block] getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [[block] getRegions] {
        odb::dbRegion_destroy $region
    }
    return $count
}

# Hold repair by path class, with held port nets freed so that their
# registers can be padded too. A shift path runs from one flop's QN straight
# to the next flop's SI, and with the chains stitched by clock leaf it meets
# hold by 11 ps or more before repair. Under the margin of the other classes
# nearly every one took a hold buffer, so the shift paths are repaired apart,
# to a margin of their own: their SI checks are off in the first round.
# Where the level sets hold_margin_internal, the first round of hold repair
# leaves out the paths that the level's own registers launch, which then
# get the smaller margin of the second round. Their hold hardly moves from
# the estimate to the routed wires, while paths from the ports do.
proc launch_arcs {} {
    if {![info exists ::flow(hold_margin_internal)]} {
        return {}
    }
    if {$::flow(hold_margin_internal) != $::flow(hold_margin_shift)} {
        error "hold_margin_internal must equal hold_margin_shift, the margin of the second round"
    }
    set arcs {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        foreach pin {Q QN} {
            if {[$master findMTerm $pin] ne "NULL"} {
                dict lappend arcs $pin [string map {\\ {}} [$inst getName]]
            }
        }
    }
    set result {}
    dict for {pin names} $arcs {
        lappend result $pin [get_cells $names]
    }
    return $result
}

proc repair_hold {} {
    set held [info exists ::flow(held_ports)]
    if {$held} {
        hold_port_nets $::flow(held_ports) 0
    }
    allow_hold_cells
    set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
    set launches [launch_arcs]
    foreach mode {func shift} {
        sta::set_cmd_mode $mode
        set_disable_timing -from CLK -to SI $scan_flops
        foreach {pin cells} $launches {
            set_disable_timing -from CLK -to $pin $cells
        }
    }
    repair_timing -hold -hold_margin $::flow(hold_margin) -setup_margin $::flow(setup_margin)
    foreach mode {func shift} {
        sta::set_cmd_mode $mode
        unset_disable_timing -from CLK -to SI $scan_flops
        foreach {pin cells} $launches {
            unset_disable_timing -from CLK -to $pin $cells
        }
    }
    sta::set_cmd_mode func
    repair_timing -hold -hold_margin $::flow(hold_margin_shift) -setup_margin $::flow(setup_margin)
    apply_dont_use
    if {$held} {
        hold_port_nets $::flow(held_ports) 1
    }
}
