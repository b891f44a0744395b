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
