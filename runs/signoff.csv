name,figure,value
etamine_sld,bench_cycles_per_pixel,4
etamine_sld,bench_stall_throughput_pct,73.1
etamine_sld,cell_area_um2,933041
etamine_sld,core_area_um2,3.64782e+06
etamine_sld,die_area_um2,3.73275e+06
etamine_sld,excepted_endpoints,4
etamine_sld,exceptions,8
etamine_sld,hold_slack_ns,0.045312
etamine_sld,max_delays_ns,9.71
etamine_sld,period_ns,9.71
etamine_sld,power_mw,22.6682
etamine_sld,setup_slack_ns,0.194469
etamine_sld,synth_cells,80147
etamine_sld,timed_endpoints,35693
etamine_sld,wire_length_um,4.58285e+06
