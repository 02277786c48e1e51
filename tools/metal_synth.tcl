# Synthesis of a metal-only patch module onto the spare kinds
# gatesyn tools/metal_synth.tcl MODULE SOURCE NETLIST THREADS [BARRED_CELLS_FILE]
lassign $argv module source netlist threads barred_file

set_thread_count $threads

# The spares are LVT, so only the LVT views are read.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {INVBUF SIMPLE AO OA} {
  read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib*]] 0]
}

# Only the gate kinds that every spare group holds may be used, less those
# that the patch bars because they ran out near the change.
set allowed {
  INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AND3x1_ASAP7_75t_L OR3x1_ASAP7_75t_L
}
set barred {}
if {$barred_file ne ""} {
  set stream [open $barred_file]
  set barred [string trim [read $stream]]
  close $stream
}
set_dont_use *
unset_dont_use [lmap cell $allowed { expr {$cell in $barred ? [continue] : $cell} }]

read_rtl -top $module $source
synthesize -goal area
write_netlist -flat $netlist
