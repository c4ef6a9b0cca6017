name,figure,value
bcfe,bench_job_cycles,3101
bcfe,bench_traffic_end_ns,634839
bcfe,bench_traffic_start_ns,432405
bcfe,cell_area_um2,2.27164e+06
bcfe,core_area_um2,6.88807e+06
bcfe,die_area_um2,7.00564e+06
bcfe,excepted_endpoints,6609
bcfe,exceptions,25
bcfe,hold_slack_ns,0.090829
bcfe,max_delays_ns,8.696
bcfe,period_ns,8.6955
bcfe,power_mw,67.985
bcfe,setup_slack_ns,0.041908
bcfe,synth_cells,102053
bcfe,timed_endpoints,184884
bcfe,wire_length_um,8.96878e+06
bcfe_eco1,bench_job_cycles,3101
bcfe_eco1,bench_traffic_end_ns,634839
bcfe_eco1,bench_traffic_start_ns,432405
bcfe_eco1,cell_area_um2,2.27165e+06
bcfe_eco1,core_area_um2,6.88807e+06
bcfe_eco1,die_area_um2,7.00564e+06
bcfe_eco1,excepted_endpoints,6609
bcfe_eco1,exceptions,25
bcfe_eco1,hold_slack_ns,0.090829
bcfe_eco1,max_delays_ns,8.696
bcfe_eco1,period_ns,8.6955
bcfe_eco1,power_mw,67.9852
bcfe_eco1,setup_slack_ns,0.041908
bcfe_eco1,synth_cells,102204
bcfe_eco1,timed_endpoints,184884
bcfe_eco1,wire_length_um,8.96879e+06
bcfe_eco2,bench_job_cycles,3101
bcfe_eco2,bench_traffic_end_ns,634839
bcfe_eco2,bench_traffic_start_ns,432405
bcfe_eco2,cell_area_um2,2.27196e+06
bcfe_eco2,core_area_um2,6.88807e+06
bcfe_eco2,die_area_um2,7.00564e+06
bcfe_eco2,excepted_endpoints,6473
bcfe_eco2,exceptions,25
bcfe_eco2,hold_slack_ns,0.090829
bcfe_eco2,max_delays_ns,8.696
bcfe_eco2,period_ns,8.6955
bcfe_eco2,power_mw,67.986
bcfe_eco2,setup_slack_ns,0.041906
bcfe_eco2,synth_cells,101660
bcfe_eco2,timed_endpoints,184689
bcfe_eco2,wire_length_um,8.96946e+06
bcfe_eco3,bench_job_cycles,3101
bcfe_eco3,bench_traffic_end_ns,634979
bcfe_eco3,bench_traffic_start_ns,432544
bcfe_eco3,cell_area_um2,2.27198e+06
bcfe_eco3,core_area_um2,6.88807e+06
bcfe_eco3,die_area_um2,7.00564e+06
bcfe_eco3,excepted_endpoints,6453
bcfe_eco3,exceptions,25
bcfe_eco3,hold_slack_ns,0.090829
bcfe_eco3,max_delays_ns,8.696
bcfe_eco3,period_ns,8.6955
bcfe_eco3,power_mw,67.9804
bcfe_eco3,setup_slack_ns,0.041906
bcfe_eco3,synth_cells,101932
bcfe_eco3,timed_endpoints,184684
bcfe_eco3,wire_length_um,8.96956e+06
