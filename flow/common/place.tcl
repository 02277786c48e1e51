# Port buffers, electrical repair and legal placement

source [file join [file dirname [info script]] procs.tcl]

open_stage stitch
run_hook place
puts "placement: [release_fences] fences lifted"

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

# The timer takes nets under case analysis as constant and estimates no wire
# on them, so repair never saw scan_mode run unbuffered from the south edge
# to all four partitions. The case analysis is lifted for the electrical
# repair and read again from the constraints after it.
unset_case_analysis [get_ports $::flow(mode_ports)]
estimate_parasitics -placement
repair_design
read_sdc -mode func $::sdc_file

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

save_stage place
report_stage place
