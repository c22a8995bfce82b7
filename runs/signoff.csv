name,figure,value
ll_port,bench_cycles_per_flit,8
ll_port,bench_l1_end_ns,4548
ll_port,bench_l1_start_ns,2348
ll_port,cell_area_um2,13330
ll_port,core_area_um2,31221.5
ll_port,die_area_um2,34418.8
ll_port,excepted_endpoints,2492
ll_port,exceptions,18
ll_port,hold_slack_ns,0.010025
ll_port,max_delays_ns,2.4433
ll_port,period_ns,0.9433
ll_port,power_mw,58.1783
ll_port,setup_slack_ns,0.053197
ll_port,synth_cells,71426
ll_port,timed_endpoints,71264
ll_port,wire_length_um,681512
ll_port_1200,bench_cycles_per_flit,8
ll_port_1200,bench_l1_end_ns,4526
ll_port_1200,bench_l1_start_ns,2326
ll_port_1200,cell_area_um2,13403.1
ll_port_1200,core_area_um2,31221.5
ll_port_1200,die_area_um2,34418.8
ll_port_1200,excepted_endpoints,2508
ll_port_1200,exceptions,18
ll_port_1200,hold_slack_ns,0.010151
ll_port_1200,max_delays_ns,2.3333
ll_port_1200,period_ns,0.8333
ll_port_1200,power_mw,59.649
ll_port_1200,setup_slack_ns,0.027074
ll_port_1200,synth_cells,72057
ll_port_1200,timed_endpoints,71378
ll_port_1200,wire_length_um,692768
ll_port_eco1,bench_cycles_per_flit,8
ll_port_eco1,bench_l1_end_ns,4548
ll_port_eco1,bench_l1_start_ns,2348
ll_port_eco1,cell_area_um2,13345.2
ll_port_eco1,core_area_um2,31221.5
ll_port_eco1,die_area_um2,34418.8
ll_port_eco1,excepted_endpoints,2508
ll_port_eco1,exceptions,18
ll_port_eco1,hold_slack_ns,0.010734
ll_port_eco1,max_delays_ns,2.4433
ll_port_eco1,period_ns,0.9433
ll_port_eco1,power_mw,57.4063
ll_port_eco1,setup_slack_ns,0.026952
ll_port_eco1,synth_cells,71626
ll_port_eco1,timed_endpoints,71270
ll_port_eco1,wire_length_um,689521
