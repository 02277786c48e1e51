name,figure,value
ce_antenna,bench_readout_cycles,825
ce_antenna,bench_symbol_cycles,6682
ce_antenna,cell_area_um2,7677.01
ce_antenna,core_area_um2,22885.2
ce_antenna,die_area_um2,23565
ce_antenna,excepted_endpoints,0
ce_antenna,exceptions,4
ce_antenna,hold_slack_ns,0.010533
ce_antenna,period_ns,0.9042
ce_antenna,power_mw,33.2701
ce_antenna,setup_slack_ns,0.022601
ce_antenna,synth_cells,42851
ce_antenna,timed_endpoints,39360
ce_antenna,wire_length_um,286290
ce_antenna_fr,bench_readout_cycles,825
ce_antenna_fr,bench_symbol_cycles,3366
ce_antenna_fr,cell_area_um2,10095.3
ce_antenna_fr,core_area_um2,26725.3
ce_antenna_fr,die_area_um2,27459.4
ce_antenna_fr,excepted_endpoints,0
ce_antenna_fr,exceptions,4
ce_antenna_fr,hold_slack_ns,0.005155
ce_antenna_fr,period_ns,0.9042
ce_antenna_fr,power_mw,42.9011
ce_antenna_fr,setup_slack_ns,0.02298
ce_antenna_fr,synth_cells,58710
ce_antenna_fr,timed_endpoints,45674
ce_antenna_fr,wire_length_um,364018
ce_antenna_meco,bench_readout_cycles,825
ce_antenna_meco,bench_symbol_cycles,6682
ce_antenna_meco,cell_area_um2,7677.01
ce_antenna_meco,core_area_um2,22885.2
ce_antenna_meco,die_area_um2,23565
ce_antenna_meco,excepted_endpoints,0
ce_antenna_meco,exceptions,4
ce_antenna_meco,hold_slack_ns,0.010533
ce_antenna_meco,period_ns,0.9042
ce_antenna_meco,power_mw,33.2783
ce_antenna_meco,setup_slack_ns,0.022601
ce_antenna_meco,synth_cells,42851
ce_antenna_meco,timed_endpoints,39364
ce_antenna_meco,wire_length_um,286602
kootenay_ce,bench_readout_cycles,825
kootenay_ce,bench_symbol_cycles,6682
kootenay_ce,cell_area_um2,1771.91
kootenay_ce,core_area_um2,115065
kootenay_ce,die_area_um2,116570
kootenay_ce,excepted_endpoints,1452
kootenay_ce,exceptions,24
kootenay_ce,hold_slack_ns,0.009933
kootenay_ce,max_delays_ns,17.9839
kootenay_ce,period_ns,0.9042
kootenay_ce,power_mw,139.155
kootenay_ce,setup_slack_ns,0.037373
kootenay_ce,synth_cells,6172
kootenay_ce,timed_endpoints,11790
kootenay_ce,wire_length_um,249515
kootenay_ce_fr,bench_readout_cycles,825
kootenay_ce_fr,bench_symbol_cycles,3366
kootenay_ce_fr,cell_area_um2,1760.97
kootenay_ce_fr,core_area_um2,132378
kootenay_ce_fr,die_area_um2,133993
kootenay_ce_fr,excepted_endpoints,1452
kootenay_ce_fr,exceptions,24
kootenay_ce_fr,hold_slack_ns,0.007189
kootenay_ce_fr,max_delays_ns,18.0028
kootenay_ce_fr,period_ns,0.9042
kootenay_ce_fr,power_mw,178.168
kootenay_ce_fr,setup_slack_ns,0.041791
kootenay_ce_fr,synth_cells,6194
kootenay_ce_fr,timed_endpoints,11870
kootenay_ce_fr,wire_length_um,264284
kootenay_ce_meco,bench_readout_cycles,825
kootenay_ce_meco,bench_symbol_cycles,6682
kootenay_ce_meco,cell_area_um2,1770.83
kootenay_ce_meco,core_area_um2,115065
kootenay_ce_meco,die_area_um2,116570
kootenay_ce_meco,excepted_endpoints,836
kootenay_ce_meco,exceptions,20
kootenay_ce_meco,hold_slack_ns,0.007959
kootenay_ce_meco,max_delays_ns,14.9042
kootenay_ce_meco,period_ns,0.9042
kootenay_ce_meco,power_mw,139.182
kootenay_ce_meco,setup_slack_ns,0.049293
kootenay_ce_meco,synth_cells,6178
kootenay_ce_meco,timed_endpoints,11794
kootenay_ce_meco,wire_length_um,250687
kootenay_ce_reset,bench_readout_cycles,825
kootenay_ce_reset,bench_symbol_cycles,6682
kootenay_ce_reset,cell_area_um2,1770.83
kootenay_ce_reset,core_area_um2,115065
kootenay_ce_reset,die_area_um2,116570
kootenay_ce_reset,excepted_endpoints,1452
kootenay_ce_reset,exceptions,24
kootenay_ce_reset,hold_slack_ns,0.007965
kootenay_ce_reset,max_delays_ns,17.9839
kootenay_ce_reset,period_ns,0.9042
kootenay_ce_reset,power_mw,139.182
kootenay_ce_reset,setup_slack_ns,0.030272
kootenay_ce_reset,synth_cells,6178
kootenay_ce_reset,timed_endpoints,11790
kootenay_ce_reset,wire_length_um,250364
