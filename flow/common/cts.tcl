# Clock tree, then the constraints again on the built tree and timing repair

source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] floorplan_procs.tcl]
source [file join [file dirname [info script]] cts_procs.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

open_stage place {SS FF}
run_hook cts

set_routing_layers -signal $::flow(signal_layers) -clock $::flow(clock_layers)
estimate_parasitics -placement

set detached [detach_sram_clocks $::flow(sram_master) $::flow(sram_clock_pin)]

# Where the clock port lies far from the registers, a fixed trunk brings it
# to the middle of the die and the tree is built below it. Naming the trunk's
# last net to the tree builder instead left the gated branches unbuilt.
if {[info exists ::flow(clock_trunk_buffer)]} {
    build_clock_trunk $::flow(clock_port) $::flow(clock_trunk_buffer) $::flow(clock_trunk_step)
    detailed_placement
}

clock_tree_synthesis -buf_list $::flow(tree_buffers) -root_buf $::flow(tree_root) \
    -sink_clustering_enable -repair_clock_nets -max_skew $::flow(tree_max_skew)

attach_sram_clocks $detached $::flow(sram_clock_pin)

# chains by clock leaf
restitch_scan_chains $::flow(scan_chain_bits) $::flow(scan_band)

# Port delays count from the mean arrival at the registers, which the SDC
# finds only once the tree is built.
set ::clock_tree_built 1
read_sdc -mode func $::sdc_file
set_propagated_clock [all_clocks]
read_shift_mode {SS FF}

# The tree builder balances each partition at the latest register of its
# timing model, which left the partitions' registers about 40 ps ahead of
# the top's. Buffers before the partitions' clock pins bring their mean
# back toward the top's.
if {[info exists ::flow(partition_clock_delay)]} {
    estimate_parasitics -placement
    balance_partitions $::flow(clock_port) ss {*}$::flow(partition_clock_delay)
}

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_stage cts_before_repair
write_db [file join $::build cts_before_repair.odb]

repair_timing -setup -setup_margin $::flow(setup_margin)
repair_hold
check_slvt_share cts

detailed_placement
check_placement
estimate_parasitics -placement

save_stage cts

# The tree builder balances the partitions by the insertion delay in their
# views. How much later their registers are clocked than the top's own goes
# into the run table.
set extra {}
if {[info exists ::flow(partition_latency)]} {
    lappend extra partition_lag [format %.1f [partition_lag $::flow(clock_port) ss]]
}
report_stage cts $extra
report_clock_skew
report_clock_latency
