# Flat timing of the top with its partition copies, one mode and corner a session

set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]]
# the levels, those of release 1.5 unless the environment names others
set partition [expr {[info exists ::env(PARTITION_LEVEL)] ? $::env(PARTITION_LEVEL) : "ce_antenna"}]
set top [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "kootenay_ce"}]

proc give_up {text} {
    puts "FAIL flat timing $::mode $::corner: $text"
    exit 1
}

if {$mode ni {func shift} || $corner ni {ss ff}} {
    give_up "MODE must be func or shift and CORNER ss or ff"
}
# The slow corner is judged on setup and the late edge of each budget, the
# fast one on hold and the early edge.
set side [dict get {ss max ff min} $corner]

# inputs
set top_netlist [file join $build $top final.v]
set partition_netlist [file join $build $partition final.v]
set top_spef [file join $build $top $top.spef]
set partition_spef [file join $build $partition $partition.spef]
set top_def [file join $build $top final.def]
set sdc [file join $root constraints $top.$mode.sdc]
# A release may add constraints of its own to the functional mode (the reset
# assertion of 1.5), read after the mode's file.
set extra_sdc {}
if {$mode eq "func" && [info exists ::env(FUNC_SDC_EXTRA)]} {
    set extra_sdc [lmap file $::env(FUNC_SDC_EXTRA) { file join $root $file }]
}
set budgets [expr {[info exists ::env(BUDGETS)] ? $::env(BUDGETS) : [file join $root signoff $partition.toml]}]
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef $top_def $sdc {*}$extra_sdc $budgets] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set, so the kit cannot be found"
}

# partition budgets
# Each [[timing.port]] entry gives a name pattern, optional modes and the
# windows in ns. For each window the first entry that matches binds.
proc read_budgets {file} {
    set entries {}
    set entry ""
    set handle [open $file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> table]} {
            if {$entry ne ""} { lappend entries $entry }
            set entry [expr {$table eq "timing.port" ? [dict create name "*" modes {}] : ""}]
            continue
        }
        if {$entry eq ""} continue
        if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            close $handle
            give_up "$file line $number is not read: $line"
        }
        if {[regexp {^"([^"]*)"$} $value -> text]} {
            dict set entry $key $text
        } elseif {[regexp {^\[(.*)\]$} $value -> items]} {
            dict set entry $key [lmap item [split $items ,] { string trim [string trim $item] {"} }]
        } elseif {[string is double -strict $value]} {
            dict set entry $key $value
        } else {
            close $handle
            give_up "$file line $number is not read: $line"
        }
    }
    close $handle
    if {$entry ne ""} { lappend entries $entry }
    return $entries
}

proc budget_of {entries port mode key} {
    foreach entry $entries {
        set modes [dict get $entry modes]
        if {[llength $modes] && $mode ni $modes} continue
        if {![string match [dict get $entry name] $port]} continue
        if {[dict exists $entry $key]} {
            return [lmap value [dict get $entry $key] { expr {$value * 1000.0} }]
        }
    }
    return {}
}

set entries [read_budgets $budgets]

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
} message]} {
    give_up "reading the design: $message"
}
if {abs([sta::time_sta_ui 1e-9] - 1000.0) > 1e-6} {
    give_up "the session's time unit is not ps"
}
set macros [lmap liberty $::kit(macro_liberty) { file rootname [file tail $liberty] }]

set copies [lmap cell [get_cells -quiet -filter "ref_name == $partition"] { get_full_name $cell }]
if {[llength $copies] != 4} {
    give_up "$top holds [llength $copies] copies of $partition, not 4"
}

# placed context of each copy, from the top's DEF
set handle [open $top_def]
set text [read $handle]
close $handle
if {![regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x1 y1 x2 y2]} {
    give_up "$top_def has no DIEAREA"
}
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
    give_up "$top_def gives no distance units"
}
foreach copy $copies {
    set pattern [regsub -all {[][\\.*+?(){}^$|]} $copy {\\&}]
    if {![regexp "\n\\s*- $pattern $partition \\+ (?:FIXED|PLACED) \\( (-?\\d+) (-?\\d+) \\) (\\w+)" $text -> x y orient]} {
        give_up "$top_def does not place $copy"
    }
    set side_ns [expr {$y < ($y1 + $y2) / 2 ? "S" : "N"}]
    set side_ew [expr {$x < ($x1 + $x2) / 2 ? "W" : "E"}]
    set context($copy) "$side_ns$side_ew [dict get {N R0 FN MY S R180 FS MX} $orient]"
}

# The hword_ready clear path runs from the south pin fft_sym_start to the
# ready register and on to the north pin hword_ready, a cycle each leg.
proc def_port_place {text port units} {
    if {![regexp "\n\\s*- $port \\+ NET $port \[^;\]*\\+ (?:FIXED|PLACED) \\( (-?\\d+) (-?\\d+) \\)" $text -> x y]} {
        give_up "the top's DEF does not place the port $port"
    }
    return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
set clear_from [def_port_place $text fft_sym_start $def_units]
set clear_to [def_port_place $text hword_ready $def_units]
if {![regexp "\n\\s*- (u_readout\\.ready\\$\\S*) \\S+ \\+ (?:FIXED|PLACED) \\( (-?\\d+) (-?\\d+) \\)" $text -> clear_register x y]} {
    give_up "$top_def does not place the hword_ready register"
}
set clear_at [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]]
unset text

# parasitics
if {[catch {
    read_spef $top_spef
    foreach copy $copies {
        read_spef -path $copy $partition_spef
    }
} message]} {
    give_up "reading the parasitics: $message"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "the parasitic annotation report was not read"
}
# Drivers of open outputs (the adders' unused carries) carry no parasitics.
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        lappend loaded $name
        continue
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_hierarchical] && [$other is_load]} {
            lappend loaded $name
            break
        }
    }
    $connected finish
}
if {[llength $loaded] || $partial} {
    give_up "[llength $loaded] loaded nets without parasitics (such as [lrange $loaded 0 2]) and $partial partly annotated"
}

# constraints
set ::clock_tree_built 1
foreach file [concat [list $sdc] $extra_sdc] {
    if {[catch { read_sdc $file } message]} {
        give_up "reading $file: $message"
    }
}
set clock [get_clocks -quiet clk]
if {$clock eq "" || ![get_property $clock is_propagated]} {
    give_up "clk is missing or not propagated"
}
set period [get_property $clock period]

# flat slack
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set check [dict get {max setup min hold} $side]
puts [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $mode $corner $check $worst $total]

proc number {value} {
    return [string is double -strict $value]
}

# hword_ready clear path, both legs
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc leg_slack {from to side} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side]
    if {![llength $ends]} {
        give_up "no timed path from [get_full_name $from] to [get_full_name $to]"
    }
    return [get_property [lindex $ends 0] slack]
}
set register [get_cells -quiet $clear_register]
if {$register eq ""} {
    give_up "the netlist has no $clear_register"
}
set into [leg_slack [get_ports fft_sym_start] [get_pins -of_objects $register -filter "lib_pin_name == D"] $side]
set onward [leg_slack $register [get_ports hword_ready] $side]
set clear_line [format "hword_ready clear path: fft_sym_start to %s %.0f um, %s slack %.1f ps; on to hword_ready %.0f um, %s slack %.1f ps" \
                    $clear_register [distance $clear_from $clear_at] $check $into \
                    [distance $clear_at $clear_to] $check $onward]
puts $clear_line
report_checks -path_delay $side -from [get_ports fft_sym_start] -to $register -format full -fields {cap slew fanout} -digits 1
report_checks -path_delay $side -from $register -to [get_ports hword_ready] -format full -fields {cap slew fanout} -digits 1

# Mean clock arrival at each copy's registers, midway between early and late
# at the clock pin, as the budgets count from it. SRAMs and clock gates are
# left out.
foreach copy $copies {
    set sum($copy) 0.0
    set count($copy) 0
    set missing($copy) 0
}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set name [get_full_name $pin]
    set copy [lindex [split $name /] 0]
    if {![info exists count($copy)] || [get_property [$pin instance] ref_name] in $macros} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![number $early] || ![number $late]} {
        incr missing($copy)
        continue
    }
    set sum($copy) [expr {$sum($copy) + ($early + $late) / 2.0}]
    incr count($copy)
}
foreach copy $copies {
    if {!$count($copy)} {
        give_up "no register of $copy has a clock arrival"
    }
    set mean($copy) [expr {$sum($copy) / $count($copy)}]
    puts [format "%s (%s): %d registers, mean clock arrival %.1f ps, %d registers without a clock arrival" \
              $copy $context($copy) $count($copy) $mean($copy) $missing($copy)]
}

# Each partition pin is timed at the partition's own cell on the boundary
# net: the loads inside for an input and the driver inside for an output.
# The timer gives a hierarchical pin no arrival of its own, and the port
# buffers sit at the pins, so the wire between them is short.
proc boundary_arrival {pin copy direction} {
    set late {}
    set early {}
    set constant 1
    set found 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_hierarchical] || ![string match $copy/* [get_full_name $other]]} continue
        if {$direction eq "input" ? ![$other is_load] : ![$other is_driver]} continue
        incr found
        if {[sta::pin_sim_logic_value $other] ni {0 1}} {
            set constant 0
        }
        foreach edge {rise fall} {
            set value [get_property $other arrival_max_$edge]
            if {[number $value]} { lappend late $value }
            set value [get_property $other arrival_min_$edge]
            if {[number $value]} { lappend early $value }
        }
    }
    $connected finish
    if {!$found} {
        return {open}
    }
    if {$constant} {
        return {constant}
    }
    if {![llength $late] || ![llength $early]} {
        return {untimed}
    }
    return [list timed [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

# budget rows, one per bus and copy, at the worst bit
set rows {}
foreach copy $copies {
    set buses {}
    foreach pin [get_pins $copy/*] {
        set port [string range [get_full_name $pin] [string length $copy/] end]
        if {$port eq "clk"} continue
        set bus [regsub {\[\d+\]$} $port ""]
        set direction [get_property $pin direction]
        if {![dict exists $buses $bus]} {
            set window [budget_of $entries $port $mode [expr {$direction eq "input" ? "input_ns" : "output_ns"}]]
            if {[llength $window] != 2} {
                give_up "no budget for $port in $mode"
            }
            lassign $window low high
            # An output must be valid high ps before the next edge.
            set limit [expr {$side eq "min" ? $low : $direction eq "input" ? $high : $period - $high}]
            dict set buses $bus [dict create direction $direction limit $limit bits 0 \
                                    timed 0 constant 0 open 0 untimed 0 margin "" arrival "" slack "" bit ""]
        }
        set row [dict get $buses $bus]
        dict incr row bits
        set result [boundary_arrival $pin $copy $direction]
        set state [lindex $result 0]
        dict incr row $state
        if {$state eq "timed"} {
            lassign $result state late early
            if {$side eq "max"} {
                set arrival [expr {$late - $mean($copy)}]
                set margin [expr {[dict get $row limit] - $arrival}]
            } else {
                set arrival [expr {$early - $mean($copy)}]
                set margin [expr {$arrival - [dict get $row limit]}]
            }
            if {[dict get $row margin] eq "" || $margin < [dict get $row margin]} {
                dict set row margin $margin
                dict set row arrival $arrival
                dict set row bit $port
            }
            set slack [get_property $pin slack_$side]
            if {[number $slack] && ([dict get $row slack] eq "" || $slack < [dict get $row slack])} {
                dict set row slack $slack
            }
        }
        dict set buses $bus $row
    }
    dict for {bus row} $buses {
        lappend rows [list $copy $bus $row]
    }
}

# report
# A bus counts as timed when any bit is. A bit held by case analysis, or with
# no cell of the copy on its net, has nothing to judge, but a bit that is
# neither and has no arrival fails.
set edge [expr {$side eq "max" ? "late" : "early"}]
set failures 0
set open 0
set least ""
puts ""
puts [format "%-7s %-8s %-20s %-3s %5s %10s %10s %8s %8s  %s" copy context port dir bits "budget" $edge margin slack verdict]
foreach entry $rows {
    lassign $entry copy bus row
    set limit [format "%s %.1f" [expr {$side eq "max" ? "<=" : ">="}] [dict get $row limit]]
    set figures [format "%10s %8s %8s" - - -]
    if {[dict get $row untimed]} {
        set verdict "UNTIMED ([dict get $row untimed] bits)"
        incr failures
    } elseif {[dict get $row timed]} {
        set margin [dict get $row margin]
        set slack [dict get $row slack]
        set verdict [expr {$margin >= 0 ? "ok" : "MISS"}]
        if {$margin < 0} {
            incr failures
        }
        if {$least eq "" || $margin < [lindex $least 0]} {
            set least [list $margin $copy [dict get $row bit]]
        }
        set figures [format "%10.1f %8.1f %8s" [dict get $row arrival] $margin \
                         [expr {[number $slack] ? [format %.1f $slack] : "-"}]]
    } elseif {[dict get $row constant]} {
        set verdict "constant in $mode"
    } else {
        set verdict "open"
        incr open
    }
    puts [format "%-7s %-8s %-20s %-3s %5d %10s %s  %s" $copy $context($copy) $bus \
              [expr {[dict get $row direction] eq "input" ? "in" : "out"}] [dict get $row bits] $limit $figures $verdict]
}
puts ""

# one line for each placed context
foreach copy $copies {
    set buses 0
    set missed 0
    set nearest ""
    set worst_pin ""
    foreach entry $rows {
        lassign $entry owner bus row
        if {$owner ne $copy} continue
        incr buses
        if {[dict get $row untimed]} {
            incr missed
        }
        if {![dict get $row timed] || [dict get $row untimed]} continue
        set margin [dict get $row margin]
        if {$margin < 0} {
            incr missed
        }
        if {$nearest eq "" || $margin < [lindex $nearest 0]} {
            set nearest [list $margin [dict get $row bit]]
        }
        set slack [dict get $row slack]
        if {[number $slack] && ($worst_pin eq "" || $slack < $worst_pin)} {
            set worst_pin $slack
        }
    }
    set summary [format "%d port buses, %d missed" $buses $missed]
    if {$nearest ne ""} {
        append summary [format ", least %s margin %.1f ps (%s)" $edge {*}$nearest]
    }
    if {$worst_pin ne ""} {
        append summary [format ", worst %s slack through its pins %.1f ps" $check $worst_pin]
    }
    set verdict [expr {$missed || $nearest eq "" ? "FAIL" : "PASS"}]
    puts "$verdict flat timing $mode $corner $copy ($context($copy)): $summary"
}

set figures [format "%s worst slack %.1f ps, total %.1f ps, %d port buses of %d copies, %d missed" \
                 $check $worst $total [llength $rows] [llength $copies] $failures]
if {$least ne ""} {
    append figures [format ", least %s margin %.1f ps (%s %s)" $edge {*}$least]
}
if {$open} {
    append figures ", $open open"
}
append figures [format ", clear path %.1f and %.1f ps" $into $onward]
if {$worst < 0 || $failures || $least eq ""} {
    puts "FAIL flat timing $mode $corner: $figures"
    exit 1
}
puts "PASS flat timing $mode $corner: $figures"
