# Global route, timing repair on its wires, and a second route of what moved
#
# Electrical repair stays at placement. Run here, it cut long top-level nets
# with buffers that only the spine had rows for, and the second route then
# overflowed.

source [file join [file dirname [info script]] procs.tcl]

open_stage cts {SS FF} 1
run_hook global_route

set_routing_layers -signal $::flow(signal_layers) -clock $::flow(clock_layers)
set_global_routing_layer_adjustment $::flow(signal_layers) $::flow(layer_adjustment)

set congestion_report [file join $::reports congestion.rpt]
file delete $congestion_report
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_stage global_route_before_repair

# Setup is closed behind the tree, which spends most of the SLVT budget. The
# repair here keeps to LVT and RVT, because on a block that already met it
# still swapped thousands of cells to SLVT and took the share over a quarter.
set_dont_use $::kit(slvt_cells)
repair_timing -setup -setup_margin $::flow(setup_margin)
repair_hold
check_slvt_share global_route
detailed_placement
check_placement

# The second route may keep a little overflow from the repair buffers,
# which detailed routing clears or counts.
global_route -congestion_report_file $congestion_report -allow_congestion
estimate_parasitics -global_routing

# gcells over capacity, as the router reports them
set overflow 0
if {[file exists $congestion_report]} {
    set overflow [regexp -all -line {^violation type} [read [set in [open $congestion_report]]]]
    close $in
}

save_stage global_route
report_stage global_route [list overflow $overflow]
