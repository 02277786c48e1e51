# Abstract of the derivative's partition, by the script of release 1.5

source [file join [file dirname [info script]] .. ce_antenna abstract.tcl]
