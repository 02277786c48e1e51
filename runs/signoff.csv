name,figure,value
ce_antenna,bench_readout_cycles,825
ce_antenna,bench_symbol_cycles,6682
ce_antenna,cell_area_um2,8191.5
ce_antenna,core_area_um2,23149.7
ce_antenna,die_area_um2,23833.3
ce_antenna,excepted_endpoints,0
ce_antenna,exceptions,4
ce_antenna,hold_slack_ns,0.008199
ce_antenna,period_ns,0.9042
ce_antenna,power_mw,57.5065
ce_antenna,setup_slack_ns,0.022334
ce_antenna,synth_cells,44698
ce_antenna,timed_endpoints,39680
ce_antenna,wire_length_um,292704
kootenay_ce,bench_readout_cycles,825
kootenay_ce,bench_symbol_cycles,6682
kootenay_ce,cell_area_um2,1669.6
kootenay_ce,core_area_um2,115953
kootenay_ce,die_area_um2,117464
kootenay_ce,excepted_endpoints,798
kootenay_ce,exceptions,20
kootenay_ce,hold_slack_ns,0.01122
kootenay_ce,max_delays_ns,14.9042
kootenay_ce,period_ns,0.9042
kootenay_ce,power_mw,235.713
kootenay_ce,setup_slack_ns,0.046323
kootenay_ce,synth_cells,6230
kootenay_ce,timed_endpoints,11658
kootenay_ce,wire_length_um,253335
