name,figure,value
cpm_channel,bench_channel_msps,560.07
cpm_channel,bench_peak_end_ns,184449
cpm_channel,bench_peak_start_ns,41581
cpm_channel,cell_area_um2,411960
cpm_channel,core_area_um2,1.08855e+06
cpm_channel,die_area_um2,1.10436e+06
cpm_channel,excepted_endpoints,0
cpm_channel,exceptions,7
cpm_channel,hold_slack_ns,0.041318
cpm_channel,period_ns,7.142
cpm_channel,power_mw,73.1088
cpm_channel,setup_slack_ns,0.060939
cpm_channel,synth_cells,25888
cpm_channel,timed_endpoints,15946
cpm_channel,wire_length_um,1.64591e+06
cpm_channel_antenna,bench_channel_msps,560.07
cpm_channel_antenna,bench_peak_end_ns,184449
cpm_channel_antenna,bench_peak_start_ns,41581
cpm_channel_antenna,cell_area_um2,412079
cpm_channel_antenna,core_area_um2,1.08855e+06
cpm_channel_antenna,die_area_um2,1.10436e+06
cpm_channel_antenna,diodes_added,22
cpm_channel_antenna,excepted_endpoints,0
cpm_channel_antenna,exceptions,7
cpm_channel_antenna,hold_slack_ns,0.039853
cpm_channel_antenna,period_ns,7.142
cpm_channel_antenna,power_mw,73.1118
cpm_channel_antenna,setup_slack_ns,0.060645
cpm_channel_antenna,synth_cells,25888
cpm_channel_antenna,timed_endpoints,15946
cpm_channel_antenna,wire_length_um,1.64601e+06
cpm_top,bench_channel_msps,560.07
cpm_top,bench_peak_end_ns,184449
cpm_top,bench_peak_start_ns,41581
cpm_top,cell_area_um2,395643
cpm_top,core_area_um2,6.339e+06
cpm_top,die_area_um2,6.37587e+06
cpm_top,excepted_endpoints,7510
cpm_top,exceptions,10
cpm_top,hold_slack_ns,0.031652
cpm_top,max_delays_ns,47.142
cpm_top,period_ns,7.142
cpm_top,power_mw,332.678
cpm_top,setup_slack_ns,0.081058
cpm_top,synth_cells,18535
cpm_top,timed_endpoints,30437
cpm_top,wire_length_um,1.87778e+06
cpm_top_antenna,bench_channel_msps,560.07
cpm_top_antenna,bench_peak_end_ns,184449
cpm_top_antenna,bench_peak_start_ns,41581
cpm_top_antenna,cell_area_um2,395855
cpm_top_antenna,core_area_um2,6.339e+06
cpm_top_antenna,die_area_um2,6.37587e+06
cpm_top_antenna,diodes_added,39
cpm_top_antenna,excepted_endpoints,7516
cpm_top_antenna,exceptions,10
cpm_top_antenna,hold_slack_ns,0.02872
cpm_top_antenna,max_delays_ns,47.142
cpm_top_antenna,period_ns,7.142
cpm_top_antenna,power_mw,332.685
cpm_top_antenna,setup_slack_ns,0.074425
cpm_top_antenna,synth_cells,18535
cpm_top_antenna,timed_endpoints,30440
cpm_top_antenna,wire_length_um,1.87603e+06
cpm_top_clock_eco,bench_channel_msps,560.07
cpm_top_clock_eco,bench_peak_end_ns,184449
cpm_top_clock_eco,bench_peak_start_ns,41581
cpm_top_clock_eco,cell_area_um2,397448
cpm_top_clock_eco,core_area_um2,6.339e+06
cpm_top_clock_eco,die_area_um2,6.37587e+06
cpm_top_clock_eco,excepted_endpoints,7506
cpm_top_clock_eco,exceptions,10
cpm_top_clock_eco,hold_slack_ns,0.02662
cpm_top_clock_eco,max_delays_ns,47.142
cpm_top_clock_eco,period_ns,7.142
cpm_top_clock_eco,power_mw,332.696
cpm_top_clock_eco,setup_slack_ns,0.163475
cpm_top_clock_eco,synth_cells,18534
cpm_top_clock_eco,timed_endpoints,30431
cpm_top_clock_eco,wire_length_um,1.89286e+06
cpm_top_repair,bench_channel_msps,560.07
cpm_top_repair,bench_peak_end_ns,184449
cpm_top_repair,bench_peak_start_ns,41581
cpm_top_repair,cell_area_um2,398660
cpm_top_repair,core_area_um2,6.339e+06
cpm_top_repair,die_area_um2,6.37587e+06
cpm_top_repair,excepted_endpoints,6528
cpm_top_repair,exceptions,10
cpm_top_repair,hold_slack_ns,0.02924
cpm_top_repair,max_delays_ns,47.142
cpm_top_repair,period_ns,7.142
cpm_top_repair,power_mw,332.835
cpm_top_repair,setup_slack_ns,0.154981
cpm_top_repair,synth_cells,18040
cpm_top_repair,timed_endpoints,30453
cpm_top_repair,wire_length_um,1.90908e+06
