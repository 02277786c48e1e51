# kootenay_ce in functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 904.2 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# The chains do not shift in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers and test muxes stay in their functional state.
set_case_analysis 0 [get_ports scan_mode]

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

# FFT input, south edge
set core [at_mean_arrival clk]
set_input_delay {*}$core -min 0 [get_ports fft_*]
set_input_delay {*}$core -max 360 [get_ports fft_*]

# readout, north edge
set_input_delay {*}$core -min 0 [get_ports hreq_*]
set_input_delay {*}$core -max 405 [get_ports hreq_*]
set_output_delay {*}$core -min 0 [get_ports hword_*]
set_output_delay {*}$core -max 450 [get_ports hword_*]

# LLR bus
set_input_delay {*}$core -min 0 [get_ports llr_in_*]
set_input_delay {*}$core -max 490 [get_ports llr_in_*]
set_output_delay {*}$core -min 0 [get_ports llr_out_*]
set_output_delay {*}$core -max 450 [get_ports llr_out_*]

# ring, east edge
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_input_delay {*}$ring -max 1600 [get_ports ring_in_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring -max 1600 [get_ports ring_out_*]

# scan chains, south edge
# Chains 0 to 34 are on clk and chain 35 on ring_clk. In this mode they carry
# no data and nothing samples them, so they keep only 100 ps outside. The
# shift mode holds them to their budgets.
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chains_in "scan_in\[$chain\]"
  lappend core_chains_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -min 0 [get_ports $core_chains_in]
set_input_delay {*}$core -max 100 [get_ports $core_chains_in]
set_output_delay {*}$core -min 0 [get_ports $core_chains_out]
set_output_delay {*}$core -max 100 [get_ports $core_chains_out]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[35]}]
set_input_delay {*}$ring -max 100 [get_ports {scan_in[35]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[35]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[35]}]

# resets
# rst_n and ring_rst_n assert asynchronously and release through the reset
# synchronizers. Their delay is bounded by one period of their own clock, and
# hold does not apply to an asynchronous input.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 904.2
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 4000
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# clk and ring_clk are asynchronous. Every path between them ends at the first
# stage of a two-flop synchronizer or at a held bus that a synchronized request
# qualifies. Each such path is bounded by one core period, and hold does not
# apply.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 904.2
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 904.2
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# reset assertion
# The timer skips the synchronizers' clear arcs by default. Timed, the
# assertion runs from the pin through the clear, the inverter and the bypass
# AO22 to the interface registers in one path, and the one-period bounds
# above reach through the clear arcs into every register of each domain.
set ::sta_preset_clear_arcs_enabled 1

# A reset that falls a quarter period before an edge at the pins must clear
# these registers on that edge (Kootenay-CE specification, Reset assertion).
# Each bound is that quarter period less the 30 ps setup uncertainty, plus
# the register's early clock arrival at SS, and the timer takes off the
# setup time itself. The arrivals are those that make reset-path measured on
# the tree of release 1.4's top, whose floorplan and tree settings this
# layout keeps.
# hword_valid: 226 - 30 + 447.1
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_readout.word_valid$_SDFF_PP0_/D}] 643.1
# hword_ready: 226 - 30 + 447.2
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_readout.ready$_SDFFE_PP0P_/D}] 643.2
# llr_out_valid: 226 - 30 + 441.6
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_llr_pipe.second_valid$_SDFF_PP0_/D}] 637.6
# ring_out_valid: 1000 - 30 + 185.8
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_ring_master.out_valid$_SDFF_PP0_/D}] 1155.8
