# Top floorplan of the derivative, by the script of release 1.5
#
# The outline, the channel and the strap pitch follow from the derivative
# partition's abstract as they do in release 1.5.

source [file join [file dirname [info script]] .. kootenay_ce floorplan.tcl]
