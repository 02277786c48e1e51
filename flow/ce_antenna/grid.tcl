# Partition power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
#
# The SRAMs bring their supply on M4 and take it from the M5 straps that
# cross them.

source [file join [file dirname [info script]] .. common procs.tcl]

open_stage scan
run_hook grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $::flow(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::flow(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::flow(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[options $::flow(m5_strap)]
add_pdn_stripe -grid core -layer M6 {*}[options $::flow(m6_strap)]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
define_pdn_grid -name sram -macro -cells $::flow(sram_master) -voltage_domains CORE \
    -halo [list $::flow(sram_halo) $::flow(sram_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
