# Reset assertion paths of the top, segment by segment, at SS

set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]]
# the levels, those of release 1.5 unless the environment names others
set partition [expr {[info exists ::env(PARTITION_LEVEL)] ? $::env(PARTITION_LEVEL) : "ce_antenna"}]
set top [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "kootenay_ce"}]

proc give_up {text} {
    puts "FAIL reset-path $::corner: $text"
    exit 1
}

if {$corner ne "ss" || ([info exists ::env(MODE)] && $::env(MODE) ne "func")} {
    give_up "the assertion paths are judged in func at SS only"
}

# compare points
# Each reset asserts a quarter period of its clock before an edge at the pins,
# and the register must take its reset value on that edge.
set points {
    {hword_valid   rst_n      u_core_reset_sync u_readout.word_valid$_SDFF_PP0_}
    {hword_ready   rst_n      u_core_reset_sync u_readout.ready$_SDFFE_PP0P_}
    {llr_out_valid rst_n      u_core_reset_sync u_llr_pipe.second_valid$_SDFF_PP0_}
    {ring_out_valid ring_rst_n u_ring_reset_sync u_ring_master.out_valid$_SDFF_PP0_}
}
set clock_of {rst_n clk ring_rst_n ring_clk}
set uncertainty 30.0
set derate 1.05
set branch_layer M7
set repeater BUFx4_ASAP7_75t_R

# inputs
set top_netlist [file join $build $top final.v]
set partition_netlist [file join $build $partition final.v]
set top_spef [file join $build $top $top.spef]
set partition_spef [file join $build $partition $partition.spef]
set top_def [file join $build $top final.def]
set sdc [file join $root constraints $top.func.sdc]
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef $top_def $sdc] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set, so the kit cannot be found"
}

# design
if {[catch {
    source [file join $root flow common kit.tcl]
    foreach vt $::kit(vts) {
        foreach template $::kit(liberty_templates) {
            read_liberty [file join $::kit(liberty_dir) [format $template $vt [string toupper $corner]]]
        }
    }
    foreach liberty $::kit(macro_liberty) {
        read_liberty $liberty
    }
    read_verilog $top_netlist
    read_verilog $partition_netlist
    link_design $top
    read_spef $top_spef
    foreach copy [get_cells -filter "ref_name == $partition"] {
        read_spef -path [get_full_name $copy] $partition_spef
    }
} message]} {
    give_up "reading the design: $message"
}
if {abs([sta::time_sta_ui 1e-9] - 1000.0) > 1e-6} {
    give_up "the session's time unit is not ps"
}

# The timer carries no path through a clear or preset arc by default. The
# assertion runs through the synchronizer's clear, so it is timed through it.
set ::sta_preset_clear_arcs_enabled 1
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} {
    give_up "reading $sdc: $message"
}

# places from the top's DEF
set handle [open $top_def]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
    give_up "$top_def gives no distance units"
}
proc escape {name} {
    return [regsub -all {[][\\.*+?(){}^$|]} $name {\\&}]
}
proc cell_place {name} {
    if {![regexp "\n\\s*- [escape $name] \\S+ \\+ (?:FIXED|PLACED) \\( (-?\\d+) (-?\\d+) \\)" $::text -> x y]} {
        give_up "the top's DEF does not place $name"
    }
    return [list [expr {double($x) / $::def_units}] [expr {double($y) / $::def_units}]]
}
proc port_place {name} {
    if {![regexp "\n\\s*- [escape $name] \\+ NET [escape $name] \[^;\]*\\+ (?:FIXED|PLACED) \\( (-?\\d+) (-?\\d+) \\)" $::text -> x y]} {
        give_up "the top's DEF does not place the port $name"
    }
    return [list [expr {double($x) / $::def_units}] [expr {double($y) / $::def_units}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc place_text {place} {
    return [format "(%.1f, %.1f)" {*}$place]
}

# wire and repeater of the direct branch
set handle [open $::kit(rc_file)]
set rc_text [read $handle]
close $handle
if {![regexp "set_layer_rc -layer $branch_layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> wire_r wire_c]} {
    give_up "$::kit(rc_file) gives no RC for $branch_layer"
}

# Bilinear lookup in a 7x7 table of the kit's Liberty, with input slew as the
# first index and load as the second, extrapolated outside the grid.
proc read_liberty_text {file} {
    set handle [open $file rb]
    set data [read $handle]
    close $handle
    if {[string match *.gz $file]} {
        set data [zlib gunzip $data]
    }
    return $data
}
proc table_values {block kind} {
    set pattern [string map [list KIND $kind] {KIND \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)}]
    if {![regexp $pattern $block -> index1 index2 values]} {
        give_up "no $kind table in the repeater's Liberty"
    }
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
        lappend rows [split [string map {\" "" " " ""} $row] ,]
    }
    return [list [split [string map {" " ""} $index1] ,] [split [string map {" " ""} $index2] ,] $rows]
}
proc bracket {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$value <= [lindex $axis [expr {$i + 1}]]} break
    }
    set low [lindex $axis $i]
    set high [lindex $axis [expr {$i + 1}]]
    return [list $i [expr {($value - $low) / ($high - $low)}]]
}
proc lookup {table slew load} {
    lassign $table index1 index2 rows
    lassign [bracket $index1 $slew] i u
    lassign [bracket $index2 $load] j v
    set a [lindex $rows $i $j]
    set b [lindex $rows $i [expr {$j + 1}]]
    set c [lindex $rows [expr {$i + 1}] $j]
    set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
    return [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
}
set repeater_lib [file join $::kit(liberty_dir) [format [lindex $::kit(liberty_templates) 1] RVT [string toupper $corner]]]
set library [read_liberty_text $repeater_lib]
set start [string first "cell ($repeater)" $library]
if {$start < 0} {
    give_up "$repeater_lib has no $repeater"
}
set block [string range $library $start [expr {[string first "\n  cell (" $library [expr {$start + 1}]] - 1}]]
unset library
if {![regexp {pin \(A\) \{[^\}]*?\n\s*capacitance : ([0-9.]+);} $block -> repeater_pin]} {
    give_up "no input capacitance of $repeater"
}
set repeater_tables [list [table_values $block cell_rise] [table_values $block cell_fall]]
set repeater_slews [list [table_values $block rise_transition] [table_values $block fall_transition]]

# A stage is one repeater driving an even share of the branch on the layer
# into the next repeater's pin or the end, with an Elmore wire, both late
# derated. The repeater sees the slew it gives itself, from 40 ps on.
proc branch_delay {length stages end_pin} {
    set piece [expr {$length / $stages}]
    set wire_cap [expr {$::wire_c * $piece}]
    set wire_res [expr {$::wire_r * $piece}]
    set total 0.0
    set slew 40.0
    for {set stage 0} {$stage < $stages} {incr stage} {
        set load [expr {$wire_cap + ($stage == $stages - 1 ? $end_pin : $::repeater_pin)}]
        set gate [tcl::mathfunc::max {*}[lmap table $::repeater_tables { lookup $table $slew $load }]]
        set next [tcl::mathfunc::max {*}[lmap table $::repeater_slews { lookup $table $slew $load }]]
        set wire [expr {$wire_res * ($wire_cap / 2.0 + ($stage == $stages - 1 ? $end_pin : $::repeater_pin))}]
        set total [expr {$total + $::derate * ($gate + $wire)}]
        set slew $next
    }
    return $total
}

# clear arc from the Liberty view, at the slew and load on the layout
proc clear_arc {flop} {
    with_output_to_variable text {
        report_dcalc -from [get_pins $flop/RESETN] -to [get_pins $flop/QN] -digits 2
    }
    set delays [regexp -all -inline {\nDelay = ([0-9.]+)} $text]
    if {![llength $delays] || ![regexp {input_net_transition = ([0-9.]+)} $text -> slew]
            || ![regexp {total_output_net_capacitance = ([0-9.]+)} $text -> load]} {
        give_up "no clear arc of $flop in the timer's delay report"
    }
    set worst [tcl::mathfunc::max {*}[lmap {match delay} $delays { set delay }]]
    return [list $worst $slew $load [expr {[llength $delays] / 2}]]
}

# library setup time of the worst path, read from the timer's report
proc setup_time {from to} {
    with_output_to_variable text {
        report_checks -path_delay max -from $from -to $to -format full -digits 3
    }
    if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> setup]} {
        give_up "no setup time in the report of [get_full_name $to]"
    }
    return [expr {-$setup}]
}

proc cell_of {pin} {
    return [get_property [$pin instance] ref_name]
}

proc pin_cap {pin} {
    set lib_pin [get_lib_pins -quiet "*/[cell_of $pin]/[get_property $pin lib_pin_name]"]
    if {[llength $lib_pin] != 1} {
        give_up "no Liberty pin for [get_full_name $pin]"
    }
    return [get_property $lib_pin capacitance]
}

# cells and wires of a stretch of the path
proc stretch {path_points first last} {
    set cells {}
    set wire 0.0
    for {set i [expr {$first + 1}]} {$i <= $last} {incr i} {
        set pin [get_property [lindex $path_points $i] pin]
        set step [expr {[get_property [lindex $path_points $i] arrival] - [get_property [lindex $path_points [expr {$i - 1}]] arrival]}]
        if {[get_property $pin direction] eq "output"} {
            lappend cells [cell_of $pin]
        } else {
            set wire [expr {$wire + $step}]
        }
    }
    return [list $cells $wire]
}

# timing
set misses 0
set results {}
foreach point $points {
    lassign $point output port sync register
    set flop "$sync.stage2\$_DFF_PN0_"
    set data [get_pins -quiet "$register/D"]
    set clock_pin [get_pins -quiet "$register/CLK"]
    set qn [get_pins -quiet "$flop/QN"]
    set bypass [get_pins -quiet "$sync.u_bypass/Y"]
    if {$data eq "" || $clock_pin eq "" || $qn eq "" || $bypass eq ""} {
        give_up "the netlist lacks $register or $flop"
    }
    set clock [get_clocks -quiet [dict get $clock_of $port]]
    if {$clock eq ""} {
        give_up "no clock [dict get $clock_of $port]"
    }
    set period [get_property $clock period]
    set lead [expr {floor($period / 4.0)}]

    # The port's own bound may end at the clear pins alone, so the path is
    # given one here. Its value does not enter the figures below.
    set_max_delay -ignore_clock_latency -from [get_ports $port] -to $data $period
    set ends [find_timing_paths -from [get_ports $port] -to $data -path_delay max]
    if {![llength $ends]} {
        give_up "no timed path from $port through the clear arc to $register"
    }
    set path_points [get_property [lindex $ends 0] points]
    set names [lmap item $path_points { get_full_name [get_property $item pin] }]
    set arrivals [lmap item $path_points { get_property $item arrival }]
    set clear_index [lsearch -exact $names "$flop/RESETN"]
    set qn_index [lsearch -exact $names "$flop/QN"]
    set bypass_index [lsearch -exact $names "$sync.u_bypass/Y"]
    if {$clear_index < 1 || $qn_index != $clear_index + 1 || $bypass_index < $qn_index} {
        give_up "the path to $register does not run through $flop's clear and $sync.u_bypass"
    }
    set arrival [lindex $arrivals end]
    set port_delay [lindex $arrivals 0]
    set at_clear [lindex $arrivals $clear_index]
    set at_qn [lindex $arrivals $qn_index]
    set at_bypass [lindex $arrivals $bypass_index]

    lassign [stretch $path_points 0 $clear_index] input_cells input_wire
    lassign [stretch $path_points $bypass_index [expr {[llength $path_points] - 1}]] fanout_cells fanout_wire

    lassign [clear_arc $flop] arc arc_slew arc_load arc_count
    set arc_late [expr {$arc * $derate}]
    set timed_arc [expr {$at_qn - $at_clear}]

    set early [get_property $clock_pin arrival_min_rise]
    set setup [setup_time [get_ports $port] $data]
    set required [expr {$lead + $early - $uncertainty - $setup}]
    set slack [expr {$required - $arrival}]

    # direct branch on the layer: two repeaters from the pin to the
    # synchronizer, one from the bypass to the register's own reset gate,
    # whose delay is kept as laid
    set pin_place [port_place $port]
    set sync_place [cell_place $flop]
    set register_place [cell_place $register]
    set last_gate [expr {[lindex $arrivals end-1] - [lindex $arrivals end-2]}]
    set gate_pin [get_property [lindex $path_points end-2] pin]
    set gate_cap [pin_cap $gate_pin]
    set into [branch_delay [distance $pin_place $sync_place] 2 [pin_cap [get_pins $flop/RESETN]]]
    set onward [branch_delay [distance $sync_place $register_place] 1 $gate_cap]
    set direct [expr {$port_delay + $into + $timed_arc + ($at_bypass - $at_qn) + $onward + $last_gate}]

    puts ""
    puts "Path to $output: $port to $register ([dict get $clock_of $port], period [format %.1f $period] ps)"
    puts [format "  %-44s %s, %s at %s, register at %s" "places" "pin $port [place_text $pin_place]" $flop [place_text $sync_place] [place_text $register_place]]
    puts [format "  %-44s %8.1f ps" "pin and driver" $port_delay]
    puts [format "  %-44s %8.1f ps  (%d cells: %s; wire %.1f ps; %.0f um to the synchronizer)" "buffers and wire to the clear pin" \
              [expr {$at_clear - $port_delay}] [llength $input_cells] [join $input_cells {, }] $input_wire [distance $pin_place $sync_place]]
    puts [format "  %-44s %8.1f ps  (Liberty %.1f ps at %.1f ps slew and %.2f fF, worst of %d arcs, times %.2f; timer %.1f ps)" \
              "clear to QN" $arc_late $arc $arc_slew $arc_load $arc_count $derate $timed_arc]
    puts [format "  %-44s %8.1f ps" "inverter and bypass AO22" [expr {$at_bypass - $at_qn}]]
    puts [format "  %-44s %8.1f ps  (%d cells: %s; wire %.1f ps; %.0f um from the synchronizer)" "fan-out to D" \
              [expr {$arrival - $at_bypass}] [llength $fanout_cells] [join $fanout_cells {, }] $fanout_wire [distance $sync_place $register_place]]
    puts [format "  %-44s %8.1f ps" "arrival at D" $arrival]
    puts [format "  %-44s %8.1f ps  (%.0f ahead + %.1f early clock - %.0f uncertainty - %.1f setup)" "required" \
              $required $lead $early $uncertainty $setup]
    puts [format "  %-44s %8.1f ps" "slack" $slack]
    puts [format "  %-44s %8.1f ps  (slack %.1f ps; pin to synchronizer %.1f ps with two %s, bypass to the register's gate %.1f ps with one; %.4f kohm/um, %.4f fF/um)" \
              "direct branch on $branch_layer, estimate" $direct [expr {$required - $direct}] $into $repeater $onward $wire_r $wire_c]
    lappend results [list $output $register $arrival $required $slack]
}

puts ""
foreach result $results {
    lassign $result output register arrival required slack
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$slack < 0} {
        incr misses
    }
    puts [format "%s reset-path %s: %s D at %.1f ps, required %.1f ps, slack %.1f ps" $verdict $output $register $arrival $required $slack]
}
if {$misses} {
    puts "FAIL reset-path $corner: $misses of [llength $results] compare points miss the assertion requirement"
    exit 1
}
puts "PASS reset-path $corner: [llength $results] compare points meet the assertion requirement"
