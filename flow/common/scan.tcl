# Scan flop swap, ahead of the grid so the new cells join the supply

source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

open_stage floorplan
run_hook scan

lassign [swap_scan_flops $::flow(scan_enable)] swapped left

# A plain flop left here would drop out of every chain. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay.
set unscanned {}
foreach entry $left {
    if {[regexp {\((DFF[HL]Q[^)]*)\)} $entry -> master]} {
        lappend unscanned $entry
    }
}
if {[llength $unscanned]} {
    error "scan: [llength $unscanned] flops have no scan twin, such as [lrange $unscanned 0 4]"
}

save_stage scan
