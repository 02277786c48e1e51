# Filler and decap cells in the gaps of the rows

source [file join [file dirname [info script]] procs.tcl]

open_stage eco {SS FF} 1
run_hook fill

filler_placement $::kit(fill_cells)
global_connect
check_placement

save_stage fill
