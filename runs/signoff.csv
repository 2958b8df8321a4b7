name,figure,value
gauja_pfe,bench_east_reads_per_kcycle,500
gauja_pfe,bench_mbist_cycles,1311
gauja_pfe,bench_req_to_east_cycles,4
gauja_pfe,bench_ret_to_rsp_cycles,6
gauja_pfe,bench_rsp_beats_per_kcycle,1000
gauja_pfe,bench_strided_east_reads_per_kcycle,500
gauja_pfe,bench_strided_rsp_beats_per_kcycle,1000
gauja_pfe,cell_area_um2,8613.56
gauja_pfe,core_area_um2,21162.1
gauja_pfe,die_area_um2,22518.7
gauja_pfe,excepted_endpoints,7078
gauja_pfe,exceptions,15
gauja_pfe,hold_slack_ns,0.007569
gauja_pfe,max_delays_ns,38.222
gauja_pfe,period_ns,1.111
gauja_pfe,power_mw,41.2375
gauja_pfe,setup_slack_ns,0.024523
gauja_pfe,synth_cells,48204
gauja_pfe,timed_endpoints,96347
gauja_pfe,wire_length_um,447123
