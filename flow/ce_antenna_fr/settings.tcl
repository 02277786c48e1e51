# Layout settings of the derivative's partition: those of release 1.5 but for its name and outline

source [file join [file dirname [info script]] .. ce_antenna settings.tcl]

set ::flow(top) ce_antenna_fr

# The outline follows from the synthesized area at the starting utilization,
# in the 3:5 rectangle. The core that release 1.5 keeps from release 1.1
# would start the derivative's 14,035 um2 at 61%, past the 60% that
# placement may reach.
unset ::flow(core_size)
