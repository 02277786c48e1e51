# Top power grid: rails on M1 and M2, straps on M5, M8 and M9, pins on M9
#
# The M8 straps repeat at the partitions' M6 supply pitch and lie exactly
# over their M6 pins. Narrow M7 straps over each partition join the two
# where they cross. A via array along the whole overlap would lay an M7 bar
# over every pin and close M7, the only layer that crosses a partition.
# Outside the partitions M6 and M7 carry no straps, so they stay free for
# the spine's signals, whose cells reach M8 through stacks from M5.

source [file join [file dirname [info script]] .. common procs.tcl]
source [file join [file dirname [info script]] .. common floorplan_procs.tcl]

open_stage scan
run_hook grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 pattern from the partitions' M6 pins, by centre line as pdngen offsets go
set master [[ord::get_db] findMaster $::flow(partition_master)]
set pitch [supply_pin_pitch $master VDD]
lassign [lowest_supply_pins $master] ground_y power_y
set partition [lindex [partition_instances $::flow(partition_master)] 0]
set inst_y [to_microns [lindex [$partition getLocation] 1]]
set core_y [to_microns [[[block] getCoreArea] yMin]]
set first [expr {$inst_y + min($ground_y, $power_y) - $core_y}]
set offset [expr {$first - floor($first / $pitch) * $pitch}]
set starts [expr {$ground_y < $power_y ? "GROUND" : "POWER"}]
set spacing [expr {abs($power_y - $ground_y) - [dict get $::flow(m8_strap) width]}]
puts [format "M8 straps: pitch %.3f, offset %.3f, %s first, spacing %.3f" $pitch $offset $starts $spacing]

# standard cells and straps
define_pdn_grid -name core -voltage_domains CORE -pins $::flow(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::flow(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::flow(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[options $::flow(m5_strap)]
add_pdn_stripe -grid core -layer M8 -width [dict get $::flow(m8_strap) width] -spacing $spacing \
    -pitch $pitch -offset $offset -starts_with $starts
add_pdn_stripe -grid core -layer M9 {*}[options $::flow(m9_strap)]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches keep the via arrays within the deck's spacing above M5.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
define_pdn_grid -name partition -macro -cells $::flow(partition_master) -voltage_domains CORE \
    -grid_over_pg_pins
add_pdn_stripe -grid partition -layer M7 {*}[options $::flow(m7_strap)]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
