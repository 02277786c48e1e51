# Partition power grid of the derivative, by the script of release 1.5

source [file join [file dirname [info script]] .. ce_antenna grid.tcl]
