# Spine units of kootenay_ce synthesized alone, in functional mode (ps)
# These netlists serve only the units' equivalence proofs, so the ports get
# clocks and no budgets.

# clk
create_clock -name clk -period 904.2 [get_ports clk]

# ring_clk, on the ring node alone
# Its crossings are bounded as at the top, so that synthesis does not time
# them as paths of one clock.
if {[llength [get_ports -quiet ring_clk]] > 0} {
  create_clock -name ring_clk -period 4000 [get_ports ring_clk]
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 904.2
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 904.2
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# mode
set_case_analysis 0 [get_ports scan_en]
