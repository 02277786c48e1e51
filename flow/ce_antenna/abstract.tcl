# Abstract of the partition for the top: LEF, and Liberty of one corner
#
# Each corner runs in a session of its own, because with several corners
# loaded every view took the slow corner's clock-to-output. The SDC is read
# without its driving cells, which the timing model would otherwise count
# into every arc from the clock port.

source [file join [file dirname [info script]] .. common procs.tcl]

set corner [env_or CORNER SS]
set source [env_or ABSTRACT_FROM final]
set lower [string tolower $corner]

read_db [file join $::build $source.odb]
read_libraries $corner
run_hook abstract

# The SDC leaves out its driving cells while ::writing_views is set.
set sdc [env_or SDC_FILE [file join $::flow_root constraints $::level.func.sdc]]
set text [read [set in [open $sdc]]]
close $in
if {[string match *set_driving_cell* $text] && ![string match *writing_views* $text]} {
    error "$sdc sets driving cells that the views would count into every arc"
}
set ::writing_views 1

if {$source ni {floorplan scan grid global_place stitch place}} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
set_wire_values

switch $source {
    final   { read_spef [file join $::build $::flow(top).spef] }
    route   { read_spef [file join $::build route.spef] }
    default { estimate_parasitics -placement }
}

# mean latency of the registers, which the top's tree is balanced against
set out [open [file join $::build $::flow(top)_$lower.latency] w]
puts $out [format %.2f [mean_clock_arrival clk]]
close $out

write_timing_model -library_name $::flow(top)_$lower -cell_name $::flow(top) \
    [file join $::build $::flow(top)_$lower.lib]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $::build $::flow(top).lef]
}
