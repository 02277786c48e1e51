# Abstract of the partition for the top: LEF, and Liberty and SPEF of one corner
#
# Each corner runs in a session of its own, because with several corners
# loaded every view took the slow corner's clock-to-output. The SDC is read
# without its driving cells, which the timing model would otherwise count
# into every arc from the clock port.

source [file join [file dirname [info script]] .. common procs.tcl]

set corner [env_or CORNER SS]
set source [env_or ABSTRACT_FROM final]
set mode [env_or MODE {}]
set lower [string tolower $corner]

read_db [file join $::build $source.odb]
read_libraries $corner
run_hook abstract

# constraints of one mode for the hand-off
# The SDC counts its budgets from the mean clock arrival through the sign-off
# helper. Written out on the final layout they name a reference pin instead,
# so the file reads without the helper.
if {$mode ne ""} {
    set_wire_values
    read_spef [file join $::build $::flow(top)_$lower.spef]
    set ::clock_tree_built 1
    read_sdc [file join $::flow_root constraints $::level.$mode.sdc]
    write_sdc [file join $::build $::flow(top).$mode.sdc]
    exit
}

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

# The final layout is extracted again in each corner's session, as sign-off
# extracts it, and that corner's SPEF goes to the hand-off. ASAP7's rules hold
# one model, so the three files carry the same parasitics.
switch $source {
    final   { extract_for_timing [file join $::build $::flow(top)_$lower.spef] }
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
