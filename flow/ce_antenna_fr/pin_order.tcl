# Port order of the derivative's partition, which has the ports of release 1.5

source [file join [file dirname [info script]] .. ce_antenna pin_order.tcl]
