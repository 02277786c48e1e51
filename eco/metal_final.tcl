# Database, parasitics, netlist and GDS inputs of a metal-only change

source [file join [file dirname [info script]] .. flow common procs.tcl]
source [file join [file dirname [info script]] .. flow common floorplan_procs.tcl]
source [file join [file dirname [info script]] .. flow common cts_procs.tcl]
source [file join [file dirname [info script]] metal_procs.tcl]

read_lef $::kit(tech_lef)
foreach lef [concat $::kit(cell_lefs) $::flow(macro_lefs)] {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)

# A DEF carries no dont_touch, so the spares that stay free get it back,
# with their tie nets.
set held 0
foreach inst [[block] getInsts] {
    if {[spare_kind [$inst getName]] ne "" && [spare_is_free $inst]} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [[block] getNets] {
    if {[regexp {^spare_\d+_(lo|hi)$} [plain_name [$net getName]]]} {
        $net setDoNotTouch 1
    }
}
puts "metal: $held free spares kept dont_touch"

set faults [check_wiring]
if {$faults} {
    error "metal: $faults wiring faults in the spliced layout"
}

read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_mode {SS FF}
set_wire_values
extract_for_timing [file join $::build $::flow(top).spef]

write_db [file join $::build final.odb]
write_def [file join $::build final.def]
write_verilog -remove_cells $::kit(fill_cells) [file join $::build final.v]

# what the GDS merge reads
set out [open [file join $::build gds_inputs.txt] w]
puts $out "lyt $::kit(layer_map)"
foreach lef [concat [list $::kit(tech_lef)] $::kit(cell_lefs) $::flow(macro_lefs)] {
    puts $out "lef $lef"
}
foreach gds [concat $::kit(cell_gds) $::flow(macro_gds)] {
    puts $out "gds $gds"
}
puts $out "empty $::kit(empty_gds)"
close $out

set extra {}
if {[info exists ::flow(partition_latency)]} {
    lappend extra partition_lag [format %.1f [partition_lag $::flow(clock_port) ss]]
}
report_stage metal_final $extra

# timing of the registers that the patch feeds
proc data_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]/D]
}
set ends {}
set spares [open [file join $::build metal_spares.txt]]
foreach line [split [string trim [read $spares]] \n] {
    if {[string match "*\tsdfh\t*" $line]} {
        lappend ends [data_pin [lindex [split $line \t] 0]]
    }
}
close $spares
set cones [open [file join $::build cones.tsv]]
foreach line [split [string trim [read $cones]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "target"} {
        lappend ends [data_pin [lindex $fields 3]]
    }
}
close $cones
if {[llength $ends]} {
    report_checks -path_delay max -to $ends -group_path_count 3 -format full_clock_expanded
    report_checks -path_delay min -to $ends -group_path_count 3 -format full_clock_expanded
}

# paths through the loads of the splits
set loads {}
set record [open [file join $::build metal_split.tsv]]
foreach line [split [string trim [read $record]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "load"} {
        lappend loads [get_pins [string map {[ \\[ ] \\]} [lindex $fields 1]]]
    }
}
close $record
foreach load $loads {
    report_checks -path_delay max -through $load -format full_clock_expanded
    report_checks -path_delay min -through $load -format full_clock_expanded
}
