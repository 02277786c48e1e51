# Layout settings of the derivative's top: those of release 1.5 around the derivative's partition

source [file join [file dirname [info script]] .. kootenay_ce settings.tcl]

set ::flow(top) kootenay_ce_fr
set partition_build [env_or PARTITION_DIR [file join $::flow_root build ce_antenna_fr]]
set ::flow(partition_master) ce_antenna_fr
set ::flow(partition_lef) [file join $partition_build ce_antenna_fr.lef]
set ::flow(partition_gds) [file join $partition_build final.gds]
set ::flow(partition_views) [list [file join $partition_build ce_antenna_fr_%s.lib]]
set ::flow(partition_latency) [file join $partition_build ce_antenna_fr_%s.latency]
set ::flow(macro_lefs) [list $::flow(partition_lef)]
set ::flow(macro_gds) [list $::flow(partition_gds)]
