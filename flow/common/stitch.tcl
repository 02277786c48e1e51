# Scan chains stitched by location, one clock domain to a chain

source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

open_stage spare
run_hook stitch

stitch_scan_chains $::flow(scan_chain_bits) $::flow(scan_band) $::flow(scan_out_buffer)

save_stage stitch
