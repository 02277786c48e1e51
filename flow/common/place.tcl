# Port buffers, electrical repair and legal placement

source [file join [file dirname [info script]] procs.tcl]

open_stage stitch
run_hook place

set_routing_layers -signal $::flow(signal_layers) -clock $::flow(clock_layers)
estimate_parasitics -placement

# Held port nets are freed for their port buffers and held again behind them.
if {[info exists ::flow(held_ports)]} {
    hold_port_nets $::flow(held_ports) 0
}
buffer_ports -inputs -outputs -buffer_cell $::flow(port_buffer)
if {[info exists ::flow(held_ports)]} {
    puts "placement: [hold_port_nets $::flow(held_ports) 1] port nets held"
}
repair_design

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

save_stage place
report_stage place
