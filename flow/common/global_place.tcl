# Global placement, timing driven, against the fixed SRAMs and ports

source [file join [file dirname [info script]] procs.tcl]

open_stage grid
run_hook global_place

set_routing_layers -signal $::flow(signal_layers) -clock $::flow(clock_layers)
set_global_routing_layer_adjustment $::flow(signal_layers) $::flow(layer_adjustment)

if {[info exists ::flow(held_ports)]} {
    puts "placement: [hold_port_nets $::flow(held_ports) 1] port nets held"
}

global_placement -timing_driven -routability_driven -density $::flow(place_density)
estimate_parasitics -placement

save_stage global_place
report_stage global_place
