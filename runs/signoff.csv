name,figure,value
blesbok_itr,bench_replay_cycles,41025
blesbok_itr,cell_area_um2,7659.28
blesbok_itr,core_area_um2,24039
blesbok_itr,die_area_um2,55549.4
blesbok_itr,excepted_endpoints,2332
blesbok_itr,exceptions,20
blesbok_itr,hold_slack_ns,0.007522
blesbok_itr,max_delays_ns,18.221
blesbok_itr,period_ns,0.888
blesbok_itr,power_mw,142.215
blesbok_itr,setup_slack_ns,0.019628
blesbok_itr,synth_cells,44839
blesbok_itr,timed_endpoints,37482
blesbok_itr,wire_length_um,600360
blesbok_itr-eco,bench_acq_sweep_failures,0
blesbok_itr-eco,bench_replay_cycles,41025
blesbok_itr-eco,cell_area_um2,8223.05
blesbok_itr-eco,core_area_um2,24039
blesbok_itr-eco,die_area_um2,55549.4
blesbok_itr-eco,excepted_endpoints,2584
blesbok_itr-eco,exceptions,20
blesbok_itr-eco,hold_slack_ns,0.008004
blesbok_itr-eco,max_delays_ns,18.221
blesbok_itr-eco,period_ns,0.888
blesbok_itr-eco,power_mw,143.491
blesbok_itr-eco,setup_slack_ns,0.019625
blesbok_itr-eco,synth_cells,50060
blesbok_itr-eco,timed_endpoints,39802
blesbok_itr-eco,wire_length_um,627962
blesbok_itr-lp,bench_acq_sweep_failures,0
blesbok_itr-lp,bench_replay_cycles,41025
blesbok_itr-lp,cell_area_um2,8308.5
blesbok_itr-lp,core_area_um2,24039
blesbok_itr-lp,die_area_um2,55549.4
blesbok_itr-lp,excepted_endpoints,2584
blesbok_itr-lp,exceptions,20
blesbok_itr-lp,hold_slack_ns,0.015933
blesbok_itr-lp,logic_power_mw,17.4787
blesbok_itr-lp,max_delays_ns,18.221
blesbok_itr-lp,period_ns,0.888
blesbok_itr-lp,power_mw,99.3334
blesbok_itr-lp,setup_slack_ns,0.032174
blesbok_itr-lp,synth_cells,49443
blesbok_itr-lp,timed_endpoints,39914
blesbok_itr-lp,wire_length_um,621729
blesbok_itr-r13,bench_acq_sweep_failures,0
blesbok_itr-r13,bench_replay_cycles,41025
blesbok_itr-r13,cell_area_um2,8418.21
blesbok_itr-r13,core_area_um2,24039
blesbok_itr-r13,die_area_um2,55549.4
blesbok_itr-r13,excepted_endpoints,2588
blesbok_itr-r13,exceptions,20
blesbok_itr-r13,hold_slack_ns,0.015992
blesbok_itr-r13,logic_power_mw,17.506
blesbok_itr-r13,max_delays_ns,18.221
blesbok_itr-r13,period_ns,0.888
blesbok_itr-r13,power_mw,99.3622
blesbok_itr-r13,setup_slack_ns,0.032316
blesbok_itr-r13,synth_cells,49554
blesbok_itr-r13,timed_endpoints,39934
blesbok_itr-r13,wire_length_um,624087
blesbok_itr-r14,bench_acq_sweep_failures,0
blesbok_itr-r14,bench_replay_cycles,41025
blesbok_itr-r14,cell_area_um2,7502.05
blesbok_itr-r14,core_area_um2,24039
blesbok_itr-r14,die_area_um2,55549.4
blesbok_itr-r14,excepted_endpoints,2588
blesbok_itr-r14,exceptions,20
blesbok_itr-r14,hold_slack_ns,0.013524
blesbok_itr-r14,logic_power_mw,15.2554
blesbok_itr-r14,max_delays_ns,18.221
blesbok_itr-r14,period_ns,0.888
blesbok_itr-r14,power_mw,97.1094
blesbok_itr-r14,setup_slack_ns,0.021021
blesbok_itr-r14,synth_cells,48022
blesbok_itr-r14,timed_endpoints,39934
blesbok_itr-r14,wire_length_um,630621
blesbok_itr-r15,bench_acq_sweep_failures,0
blesbok_itr-r15,bench_replay_cycles,41025
blesbok_itr-r15,cell_area_um2,7533.63
blesbok_itr-r15,core_area_um2,24039
blesbok_itr-r15,die_area_um2,55549.4
blesbok_itr-r15,excepted_endpoints,2590
blesbok_itr-r15,exceptions,20
blesbok_itr-r15,hold_slack_ns,0.010819
blesbok_itr-r15,logic_power_mw,15.5205
blesbok_itr-r15,max_delays_ns,18.221
blesbok_itr-r15,period_ns,0.888
blesbok_itr-r15,power_mw,97.3755
blesbok_itr-r15,setup_slack_ns,0.024022
blesbok_itr-r15,synth_cells,48312
blesbok_itr-r15,timed_endpoints,39945
blesbok_itr-r15,wire_length_um,627042
