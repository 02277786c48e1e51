# ce_antenna_fr, the derivative's partition, in scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# mode
# Every chain shifts, and every clock gate passes.
set_case_analysis 1 [get_ports scan_en]
# Test muxes stay in their test state.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
# Timing views for the top are written without the driver, because it would
# add its delay to every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# functional ports keep their budgets
set inputs [get_ports {rst_n re_* seq_valid seq_bits* cfg_* hreq_*}]
set outputs [get_ports {seq_credit hpart_* est_*}]
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -min -10 $inputs
set_input_delay {*}$reference -max 450 $inputs
set_output_delay {*}$reference -min 0 $outputs
set_output_delay {*}$reference -max 450 $outputs

# scan chains
# The top's 2.0 ns outside its pins plus 400 ps for the spine's leg
set_input_delay {*}$reference -min -30 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$reference -max 2400 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$reference -min 0 [get_ports scan_out*]
set_output_delay {*}$reference -max 2400 [get_ports scan_out*]
