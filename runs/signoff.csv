name,figure,value
bcfe,bench_job_cycles,3101
bcfe,bench_traffic_end_ns,634839
bcfe,bench_traffic_start_ns,432405
bcfe,cell_area_um2,2.25875e+06
bcfe,core_area_um2,6.88807e+06
bcfe,die_area_um2,7.00564e+06
bcfe,excepted_endpoints,6609
bcfe,exceptions,25
bcfe,hold_slack_ns,0.065655
bcfe,max_delays_ns,8.696
bcfe,period_ns,8.6955
bcfe,power_mw,67.6968
bcfe,setup_slack_ns,-0.378777
bcfe,synth_cells,102053
bcfe,timed_endpoints,184884
bcfe,wire_length_um,8.95648e+06
