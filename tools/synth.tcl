# Synthesis of one level at the slow corner
# gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS FILE_LIST [BLACK_BOXES] [INCLUDE_DIRS] [SDC]
lassign $argv level out threads file_list black_boxes include_dirs sdc

set_thread_count $threads
file mkdir $out

# libraries
# The first library sets the time unit, so the SRAM, whose Liberty is in ns,
# comes last.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $nldm/fakeram_256x64.lib

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come only from the
# scan swap after the floorplan. The fractional drive strengths are barred as
# in the platform, and flops keep to LVT, the first flavour.
set_dont_use {
  DFFHQx4_* DFFLQx4_* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# rules
# Registers keep their names and polarity, so that the sign-off checks can
# pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set list [open $file_list]
set files [split [string trim [read $list]] "\n"]
close $list
set options {}
foreach box $black_boxes {
  lappend options -blackbox $box
}
foreach dir $include_dirs {
  lappend options -include $dir
}
read_rtl -top $level {*}$options {*}$files

# Modules stay apart in the names, so that cells and paths can be counted by
# unit, while logic is still optimised across their borders.
set_keep_hierarchy -all -across

# The wrappers keep hard borders, so that synchronizers, clock gates and the
# reset bypass keep the form and names that the crossing check looks for.
set_keep_hierarchy -ports ce_reset_sync* ce_sync* ce_clock_gate* ce_sram_256x64*

# A unit of a level, synthesized alone, names its own constraints.
if {$sdc eq ""} {
  set sdc constraints/$level.func.sdc
}
read_sdc -read_dir /opt/signoff $sdc

# SLVT cells are capped at a quarter of each level, and the default price of
# the leakiest twin left the solver at 30%. A price of 0.1 brought it to 22%
# for the same cell count.
set_layout_estimate -figures {leak_price 0.1}

synthesize -stages $out/stages

# netlist and reports
write_netlist -flat -paths $out/synth.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# cells and worst endpoint by unit
# Slack here is timed with ideal clocks and unbuffered nets, so wide fan-outs
# read worse than they will after placement.
set units [dict create]
set areas [dict create]
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "-"}]
  set sub [expr {[llength $path] > 2 ? [join [lrange $path 0 1] /] : $unit}]
  foreach name [lsort -unique [list $unit $sub]] {
    dict incr units $name
    if {![dict exists $areas $name]} {
      dict set areas $name 0.0
    }
    set area [get_property $cell area]
    if {$area ne ""} {
      dict set areas $name [expr {[dict get $areas $name] + $area}]
    }
  }
}
set table [open $out/units.txt w]
puts $table [format "%-40s %8s %10s %10s  %s" unit cells area_um2 slack_ps endpoint]
foreach unit [lsort [dict keys $units]] {
  set worst "-"
  set endpoint "-"
  if {$unit ne "-"} {
    report_checks -path_count 1 -format end -to [get_cells $unit/*] > $out/unit_path.txt
    set report [open $out/unit_path.txt]
    regexp {Endpoint (\S+), slack ([-0-9.]+)} [read $report] -> endpoint worst
    close $report
  }
  puts $table [format "%-40s %8d %10.1f %10s  %s" $unit [dict get $units $unit] [dict get $areas $unit] $worst $endpoint]
}
puts $table [format "%-40s %8d" total [llength [get_cells *]]]
close $table
file delete $out/unit_path.txt
