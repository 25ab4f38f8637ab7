name,figure,value
amur_acq,bench_search_end_ns,4.96564e+06
amur_acq,bench_search_start_ns,2.50705e+06
amur_acq,bench_snapshot_cycles,358594
amur_acq,cell_area_um2,1.44421e+06
amur_acq,core_area_um2,6.19844e+06
amur_acq,die_area_um2,6.25901e+06
amur_acq,excepted_endpoints,14904
amur_acq,exceptions,36
amur_acq,hold_slack_ns,0.115576
amur_acq,max_delays_ns,8
amur_acq,period_ns,8.138
amur_acq,power_mw,124.917
amur_acq,setup_slack_ns,0.732427
amur_acq,synth_cells,56305
amur_acq,timed_endpoints,101868
amur_acq,wire_length_um,5.16084e+06
amur_acq_compact,bench_search_end_ns,4.96564e+06
amur_acq_compact,bench_search_start_ns,2.50705e+06
amur_acq_compact,bench_snapshot_cycles,358594
amur_acq_compact,cell_area_um2,1.4287e+06
amur_acq_compact,core_area_um2,5.13511e+06
amur_acq_compact,die_area_um2,5.19025e+06
amur_acq_compact,excepted_endpoints,14961
amur_acq_compact,exceptions,34
amur_acq_compact,hold_slack_ns,0.122444
amur_acq_compact,max_delays_ns,8
amur_acq_compact,period_ns,8.138
amur_acq_compact,power_mw,121.394
amur_acq_compact,setup_slack_ns,0.639921
amur_acq_compact,synth_cells,56181
amur_acq_compact,timed_endpoints,101895
amur_acq_compact,wire_length_um,4.89621e+06
amur_acq_eco1,bench_search_end_ns,4.96564e+06
amur_acq_eco1,bench_search_start_ns,2.50705e+06
amur_acq_eco1,bench_snapshot_cycles,358594
amur_acq_eco1,cell_area_um2,1.44421e+06
amur_acq_eco1,core_area_um2,6.19844e+06
amur_acq_eco1,die_area_um2,6.25901e+06
amur_acq_eco1,excepted_endpoints,14913
amur_acq_eco1,exceptions,36
amur_acq_eco1,hold_slack_ns,0.115576
amur_acq_eco1,max_delays_ns,8
amur_acq_eco1,period_ns,8.138
amur_acq_eco1,power_mw,124.92
amur_acq_eco1,setup_slack_ns,0.732427
amur_acq_eco1,synth_cells,56424
amur_acq_eco1,timed_endpoints,101879
amur_acq_eco1,wire_length_um,5.16507e+06
