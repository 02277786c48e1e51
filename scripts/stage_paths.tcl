# Worst setup paths of one layout stage at SS, by unit, with their cell and net delays
#
#   LEVEL=ce_antenna_fr BUILD_DIR=build/ce_antenna_fr STAGE=global_place PATHS=10 \
#     $(PNR) -log paths.log scripts/stage_paths.tcl   (PNR as tools/tools.mk sets it)

source [file join [file dirname [info script]] .. flow common procs.tcl]

proc give_up {text} {
    puts "FAIL stage paths: $text"
    exit 1
}

set stage [env_or STAGE global_place]
set count [env_or PATHS 10]
if {![string is integer -strict $count] || $count < 1} {
    give_up "PATHS must be a whole number of paths, not $count"
}

# The stage is timed as the flow reports it: the functional constraints at
# SS, with placement wires before routing. Behind the tree the flow loads
# both corners and the shift mode beside the functional one, so the search
# keeps to the functional scene of the slow corner there.
set built [expr {$stage ni {floorplan scan grid global_place spare stitch place}}]
set corners [expr {$built ? {SS FF} : {SS}}]
if {[catch { open_stage $stage $corners $built } message]} {
    give_up "opening $stage: $message"
}
set scene {}
if {$built} {
    sta::set_cmd_mode func
    set scene [list -scenes ss]
}
set spef [file join $::build $stage.spef]
if {$stage eq "final"} {
    set spef [file join $::build $::flow(top).spef]
}
if {[file exists $spef]} {
    read_spef $spef
    set wires "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# A unit is the first part of a cell's name, with its sub-unit where the
# second part names one. Cells that the flow added have no unit.
proc unit_of {pin} {
    set parts [split [get_full_name [$pin instance]] .]
    if {[llength $parts] < 2} {
        return "-"
    }
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
        append unit .[lindex $parts 1]
    }
    return $unit
}

proc end_unit {pin} {
    if {[$pin is_top_level_port]} {
        return "port"
    }
    return [unit_of $pin]
}

# The search gives up to the count in every path group, and the worst of
# all groups are kept.
set found [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$scene]
if {![llength $found]} {
    give_up "no timed setup path in $stage"
}
set ends [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
}}} $found] 0 [expr {$count - 1}]]
set worst [get_property [lindex $ends 0] slack]
set total [sta::total_negative_slack_cmd max]
puts [format "%s %s at SS, wires %s: worst slack %.1f ps, TNS %.1f ps, %d paths below" \
          $::level $stage $wires $worst [expr {$total / 1e-12}] [llength $ends]]

# A path's first point is the launching register's output, whose arrival is
# the clock's latency and the clock-to-output delay, or an input port. Each
# later point's arrival less the one before is the delay of a cell arc where
# the point is a cell's output, and of a net where it is an input.
puts [format "%4s %8s %7s %7s %7s %7s %5s  %-28s %-28s %s" path slack arrival launch cells nets depth from to endpoint]
set rank 0
foreach end $ends {
    incr rank
    set points [get_property $end points]
    set cell_delay 0.0
    set net_delay 0.0
    set depth 0
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
            set cell_delay [expr {$cell_delay + $arrival - $previous}]
            incr depth
        } else {
            set net_delay [expr {$net_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts [format "%4d %8.1f %7.1f %7.1f %7.1f %7.1f %5d  %-28s %-28s %s" $rank [get_property $end slack] \
              [get_property $end arrival] [get_property [lindex $points 0] arrival] $cell_delay $net_delay $depth \
              [end_unit $start] [end_unit $finish] [get_full_name $finish]]
}

# the paths in full, up to the count in every path group
puts ""
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 {*}$scene -format full \
    -fields {fanout cap slew} -digits 1
