# Detailed route on the global route's guides

source [file join [file dirname [info script]] procs.tcl]

open_stage global_route {SS FF} 1
run_hook route

set_routing_layers -signal $::flow(signal_layers) -clock $::flow(clock_layers)
lassign [split $::flow(signal_layers) -] bottom top
detailed_route -output_drc [file join $::reports route_drc.rpt] \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# A route with violations is kept for a look, but not timed: the extraction
# refuses shorts.
set violations [detailed_route_num_drvs]
save_stage route
if {$violations} {
    append_metrics "$::level\troute\tdrc $violations"
    error "detailed route left $violations violations, see [file join $::reports route_drc.rpt]"
}
extract_for_timing [file join $::build route.spef]
report_stage route [list drc $violations]
