# kootenay_ce in functional mode: reset assertion (ps), read after kootenay_ce.func.sdc

# clear arcs
# The timer skips the synchronizers' clear arcs by default. Timed, the
# assertion runs from the pin through the clear, the inverter and the bypass
# AO22 to the interface registers in one path. The one-period bounds of the
# reset pins then reach through the clear arcs too, and hold the assertion
# into every register of each domain to one period of its clock.
set ::sta_preset_clear_arcs_enabled 1

# core reset
# A reset that falls a quarter period before an edge at the pins must clear
# these registers on that edge. Each bound is that quarter period less the
# 30 ps setup uncertainty, plus the register's early clock arrival at SS on
# the frozen tree of release 1.4. The timer takes off the setup time itself.
# hword_valid: 226 - 30 + 447.1
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_readout.word_valid$_SDFF_PP0_/D}] 643.1
# hword_ready: 226 - 30 + 447.2
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_readout.ready$_SDFFE_PP0P_/D}] 643.2
# llr_out_valid: 226 - 30 + 441.6
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_llr_pipe.second_valid$_SDFF_PP0_/D}] 637.6

# ring reset
# ring_out_valid: 1000 - 30 + 185.8
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_ring_master.out_valid$_SDFF_PP0_/D}] 1155.8
