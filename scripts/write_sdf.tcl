# SDF of a level's final netlist at one corner, and the mean clock arrival at its registers

set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]]
set out [expr {[info exists ::env(SDF)] ? $::env(SDF) : ""}]
# the levels, those of release 1.5 unless the environment names others
set partition [expr {[info exists ::env(PARTITION_LEVEL)] ? $::env(PARTITION_LEVEL) : "ce_antenna"}]
set top [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "kootenay_ce"}]

proc give_up {text} {
    puts "FAIL sdf $::level $::corner: $text"
    exit 1
}

if {$level ni [list $partition $top] || $corner ni {ss ff} || $out eq ""} {
    give_up "LEVEL must be $partition or $top, CORNER ss or ff, and SDF the file to write"
}
# The slow corner is simulated with the late delays, the fast one with the early ones.
set side [dict get {ss max ff min} $corner]

# inputs
set partition_netlist [file join $build $partition final.v]
set partition_spef [file join $build $partition $partition.spef]
set files [list $partition_netlist $partition_spef]
# The top's netlist and parasitics may lie in a folder of their own, such as
# that of a metal-only change.
set top_dir [expr {[info exists ::env(TOP_DIR)] && $::env(TOP_DIR) ne "" ? $::env(TOP_DIR) : [file join $build $top]}]
if {$level eq $top} {
    set top_netlist [file join $top_dir final.v]
    set top_spef [file join $top_dir $top.spef]
    lappend files $top_netlist $top_spef
}
set sdc [file join $root constraints $level.func.sdc]
lappend files $sdc
foreach file $files {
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
    if {$level eq $top} {
        read_verilog $top_netlist
    }
    read_verilog $partition_netlist
    link_design $level
} message]} {
    give_up "reading the design: $message"
}
if {abs([sta::time_sta_ui 1e-9] - 1000.0) > 1e-6} {
    give_up "the session's time unit is not ps"
}
set macros [lmap liberty $::kit(macro_liberty) { file rootname [file tail $liberty] }]

# parasitics
# The top is timed flat, with the partition's own parasitics in each copy.
if {[catch {
    if {$level eq $top} {
        read_spef $top_spef
        foreach copy [get_cells -filter "ref_name == $partition"] {
            read_spef -path [get_full_name $copy] $partition_spef
        }
    } else {
        read_spef $partition_spef
    }
} message]} {
    give_up "reading the parasitics: $message"
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "the parasitic annotation report was not read"
}

# constraints
# The simulator sees the delays as the timer computes them, so derating is
# taken off before the clock arrivals are measured.
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} {
    give_up "reading $sdc: $message"
}
unset_timing_derate

# mean clock arrival
# Registers' clock pins only, without the SRAMs and the clock gates, as the
# port budgets count from this mean.
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock $name -edge_triggered] {
        if {[get_property [$pin instance] ref_name] in $macros} continue
        set value [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $value]} continue
        set sum [expr {$sum + $value}]
        incr count
    }
    if {!$count} {
        give_up "no register of $name has a clock arrival"
    }
    lappend lines [format "%s %.1f %d" $name [expr {$sum / $count}] $count]
}

# delays
if {[catch { write_sdf -divider / -digits 2 -compute_unused_arcs $out } message]} {
    give_up "writing $out: $message"
}
if {![file exists $out] || [file size $out] == 0} {
    give_up "$out is empty"
}
set handle [open [file rootname $out].clocks w]
puts $handle [join $lines \n]
close $handle

# registers that a falling reset reaches
# A reset pin asserts through its synchronizer's clear at any point of a
# cycle, so every register behind it may take the fall inside its window. The
# bench with delays excuses those at a fall, and only in the pin's own domain.
# The walk stops at a register's clear, so it goes on from the outputs of each
# register whose clear or preset it reached.
set asynchronous [dict create]
foreach pin [all_registers -async_pins] {
    dict set asynchronous [get_full_name $pin] 1
}
set reached {}
set counts {}
foreach {port clock} {rst_n clk ring_rst_n ring_clk} {
    if {![llength [get_ports -quiet $port]] || ![llength [get_clocks -quiet $clock]]} continue
    # every cell on the clock's tree, its registers and clock gates among them
    set domain [dict create]
    foreach pin [get_fanout -from [get_property [get_clocks $clock] sources] -flat] {
        if {[$pin instance] ne ""} {
            dict set domain [get_full_name [$pin instance]] 1
        }
    }
    set names [dict create]
    set passed [dict create]
    set sources [get_ports $port]
    while {[llength $sources]} {
        set next {}
        foreach pin [get_fanout -from $sources -flat -endpoints_only] {
            set cell [$pin instance]
            set name [get_full_name $cell]
            if {[dict exists $domain $name]} {
                dict set names $name 1
            }
            if {[dict exists $asynchronous [get_full_name $pin]] && ![dict exists $passed $name]} {
                dict set passed $name 1
                lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
        set sources $next
    }
    if {![dict size $names]} {
        give_up "no register of $clock is reached from $port"
    }
    foreach name [lsort [dict keys $names]] {
        lappend reached "$port $clock $name"
    }
    lappend counts "$port [dict size $names]"
}
set handle [open [file rootname $out].reached w]
puts $handle [join $reached \n]
close $handle
puts "PASS sdf $level $corner: $out, $unannotated drivers without parasitics, clock arrivals [join $lines {, }], registers reached from the resets [join $counts {, }]"
