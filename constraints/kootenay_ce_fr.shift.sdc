# kootenay_ce_fr, the derivative's top, in scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Every chain shifts, and every clock gate passes.
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers are bypassed and test muxes are in their test state.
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# functional ports keep their budgets
set core [at_mean_arrival clk]
set_input_delay {*}$core -min 0 [get_ports fft_*]
set_input_delay {*}$core -max 360 [get_ports fft_*]
set_input_delay {*}$core -min 0 [get_ports hreq_*]
set_input_delay {*}$core -max 405 [get_ports hreq_*]
set_output_delay {*}$core -min 0 [get_ports hword_*]
set_output_delay {*}$core -max 450 [get_ports hword_*]
set_input_delay {*}$core -min 0 [get_ports llr_in_*]
set_input_delay {*}$core -max 490 [get_ports llr_in_*]
set_output_delay {*}$core -min 0 [get_ports llr_out_*]
set_output_delay {*}$core -max 450 [get_ports llr_out_*]
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_input_delay {*}$ring -max 1600 [get_ports ring_in_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring -max 1600 [get_ports ring_out_*]

# scan chains, south edge
# Chains 0 to 34 are on clk and chain 35 on ring_clk.
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chains_in "scan_in\[$chain\]"
  lappend core_chains_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -min 0 [get_ports $core_chains_in]
set_input_delay {*}$core -max 2000 [get_ports $core_chains_in]
set_output_delay {*}$core -min 0 [get_ports $core_chains_out]
set_output_delay {*}$core -max 2000 [get_ports $core_chains_out]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[35]}]
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[35]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[35]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[35]}]

# resets
# rst_n and ring_rst_n are asynchronous inputs. In this mode they bypass the
# synchronizers and are held by the tester, so their delay is bounded by one
# shift period and hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# clk and ring_clk are asynchronous. Every chain stays in one domain, so the
# paths between them are the functional synchronizer and held-bus paths,
# bounded by one shift period without hold.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 10000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
