# Extraction, final timing, netlist, parasitics and the hand-off DEF

source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] floorplan_procs.tcl]
source [file join [file dirname [info script]] cts_procs.tcl]

open_stage fill {SS FF} 1
run_hook final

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
report_stage final $extra
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout
