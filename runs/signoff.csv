name,figure,value
vlsu,bench_elements_per_kcycle,8000
vlsu,bench_elements_per_kcycle_lls,8000
vlsu,bench_elements_per_kcycle_ls,8000
vlsu,bench_max_issue_cycles,8
vlsu,bench_max_load_latency_cycles,29
vlsu,bench_store_stream_elements_per_kcycle,8000
vlsu,cell_area_um2,9839.72
vlsu,core_area_um2,88466
vlsu,die_area_um2,89139.2
vlsu,excepted_endpoints,960
vlsu,exceptions,12
vlsu,hold_slack_ns,0.007394
vlsu,max_delays_ns,11
vlsu,period_ns,1
vlsu,power_mw,259.742
vlsu,setup_slack_ns,0.009623
vlsu,synth_cells,32956
vlsu,timed_endpoints,43688
vlsu,wire_length_um,1.42415e+06
vlsu_bank,bench_elements_per_kcycle,8000
vlsu_bank,bench_elements_per_kcycle_lls,8000
vlsu_bank,bench_elements_per_kcycle_ls,8000
vlsu_bank,bench_max_issue_cycles,8
vlsu_bank,bench_max_load_latency_cycles,29
vlsu_bank,bench_store_stream_elements_per_kcycle,8000
vlsu_bank,cell_area_um2,1717.23
vlsu_bank,core_area_um2,8051.66
vlsu_bank,die_area_um2,8258.7
vlsu_bank,excepted_endpoints,0
vlsu_bank,exceptions,3
vlsu_bank,hold_slack_ns,0.017376
vlsu_bank,period_ns,1
vlsu_bank,power_mw,29.5434
vlsu_bank,setup_slack_ns,0.05579
vlsu_bank,synth_cells,4750
vlsu_bank,timed_endpoints,12221
vlsu_bank,wire_length_um,85353.9
