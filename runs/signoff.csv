name,figure,value
amur_acq,bench_search_end_ns,4.96564e+06
amur_acq,bench_search_start_ns,2.50705e+06
amur_acq,bench_snapshot_cycles,358594
amur_acq,cell_area_um2,1.53709e+06
amur_acq,core_area_um2,6.74223e+06
amur_acq,die_area_um2,6.80539e+06
amur_acq,excepted_endpoints,15916
amur_acq,exceptions,36
amur_acq,hold_slack_ns,0.124972
amur_acq,max_delays_ns,8
amur_acq,period_ns,8.138
amur_acq,power_mw,169.853
amur_acq,setup_slack_ns,0.907985
amur_acq,synth_cells,64653
amur_acq,timed_endpoints,109662
amur_acq,wire_length_um,5.32272e+06
