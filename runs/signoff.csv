name,figure,value
alf,bench_cycles,21178
alf,bench_drain_waits,705
alf,bench_in_samples_per_kcycle,1999
alf,bench_stall_falls,3726
alf,bench_stall_lines,152
alf,bench_stall_longest_lag,1
alf,bench_stall_out_beats,18848
alf,bench_stall_withheld_pct,49.5
alf,cell_area_um2,6025.26
alf,core_area_um2,22641.5
alf,die_area_um2,23987.1
alf,excepted_endpoints,4
alf,exceptions,6
alf,hold_slack_ns,0.009525
alf,max_delays_ns,5.8889
alf,period_ns,0.8889
alf,power_mw,54.4879
alf,setup_slack_ns,0.021681
alf,synth_cells,30147
alf,timed_endpoints,34964
alf,wire_length_um,270772
alf_1g25,bench_cycles,21178
alf_1g25,bench_drain_waits,705
alf_1g25,bench_in_samples_per_kcycle,1999
alf_1g25,bench_stall_falls,3726
alf_1g25,bench_stall_lines,152
alf_1g25,bench_stall_longest_lag,1
alf_1g25,bench_stall_out_beats,18848
alf_1g25,bench_stall_withheld_pct,49.5
alf_1g25,cell_area_um2,6275.86
alf_1g25,core_area_um2,22641.5
alf_1g25,die_area_um2,23987.1
alf_1g25,excepted_endpoints,4
alf_1g25,exceptions,6
alf_1g25,hold_slack_ns,0.012004
alf_1g25,max_delays_ns,5.8
alf_1g25,period_ns,0.8
alf_1g25,power_mw,63.3255
alf_1g25,setup_slack_ns,0.024966
alf_1g25,synth_cells,30530
alf_1g25,timed_endpoints,36846
alf_1g25,wire_length_um,284368
alf_1g25_ar,bench_cycles,21178
alf_1g25_ar,bench_drain_waits,705
alf_1g25_ar,bench_in_samples_per_kcycle,1999
alf_1g25_ar,bench_stall_falls,3726
alf_1g25_ar,bench_stall_lines,152
alf_1g25_ar,bench_stall_longest_lag,1
alf_1g25_ar,bench_stall_out_beats,18848
alf_1g25_ar,bench_stall_withheld_pct,49.5
alf_1g25_ar,cell_area_um2,6034.37
alf_1g25_ar,core_area_um2,22641.5
alf_1g25_ar,die_area_um2,23987.1
alf_1g25_ar,excepted_endpoints,4
alf_1g25_ar,exceptions,6
alf_1g25_ar,hold_slack_ns,0.009807
alf_1g25_ar,max_delays_ns,5.8
alf_1g25_ar,period_ns,0.8
alf_1g25_ar,power_mw,55.6978
alf_1g25_ar,setup_slack_ns,0.025793
alf_1g25_ar,synth_cells,30205
alf_1g25_ar,timed_endpoints,35526
alf_1g25_ar,wire_length_um,290619
alf_1g25_eco1,bench_cycles,21178
alf_1g25_eco1,bench_drain_waits,705
alf_1g25_eco1,bench_in_samples_per_kcycle,1999
alf_1g25_eco1,bench_stall_falls,3726
alf_1g25_eco1,bench_stall_lines,152
alf_1g25_eco1,bench_stall_longest_lag,1
alf_1g25_eco1,bench_stall_out_beats,18848
alf_1g25_eco1,bench_stall_withheld_pct,49.5
alf_1g25_eco1,cell_area_um2,6288.78
alf_1g25_eco1,core_area_um2,22641.5
alf_1g25_eco1,die_area_um2,23987.1
alf_1g25_eco1,excepted_endpoints,4
alf_1g25_eco1,exceptions,6
alf_1g25_eco1,hold_slack_ns,0.01079
alf_1g25_eco1,max_delays_ns,5.8
alf_1g25_eco1,period_ns,0.8
alf_1g25_eco1,power_mw,63.4214
alf_1g25_eco1,setup_slack_ns,0.023811
alf_1g25_eco1,synth_cells,30504
alf_1g25_eco1,timed_endpoints,36846
alf_1g25_eco1,wire_length_um,289366
alf_1g25_lp,bench_cycles,21178
alf_1g25_lp,bench_drain_waits,705
alf_1g25_lp,bench_in_samples_per_kcycle,1999
alf_1g25_lp,bench_stall_falls,3726
alf_1g25_lp,bench_stall_lines,152
alf_1g25_lp,bench_stall_longest_lag,1
alf_1g25_lp,bench_stall_out_beats,18848
alf_1g25_lp,bench_stall_withheld_pct,49.5
alf_1g25_lp,cell_area_um2,6304.71
alf_1g25_lp,core_area_um2,22641.5
alf_1g25_lp,die_area_um2,23987.1
alf_1g25_lp,excepted_endpoints,4
alf_1g25_lp,exceptions,6
alf_1g25_lp,hold_slack_ns,0.010211
alf_1g25_lp,max_delays_ns,5.8
alf_1g25_lp,period_ns,0.8
alf_1g25_lp,power_mw,56.4587
alf_1g25_lp,setup_slack_ns,0.01863
alf_1g25_lp,synth_cells,30205
alf_1g25_lp,timed_endpoints,35526
alf_1g25_lp,wire_length_um,293395
alf_1g25_spare,bench_cycles,21178
alf_1g25_spare,bench_drain_waits,705
alf_1g25_spare,bench_in_samples_per_kcycle,1999
alf_1g25_spare,bench_stall_falls,3726
alf_1g25_spare,bench_stall_lines,152
alf_1g25_spare,bench_stall_longest_lag,1
alf_1g25_spare,bench_stall_out_beats,18848
alf_1g25_spare,bench_stall_withheld_pct,49.5
alf_1g25_spare,cell_area_um2,6288.78
alf_1g25_spare,core_area_um2,22641.5
alf_1g25_spare,die_area_um2,23987.1
alf_1g25_spare,excepted_endpoints,4
alf_1g25_spare,exceptions,6
alf_1g25_spare,hold_slack_ns,0.01079
alf_1g25_spare,max_delays_ns,5.8
alf_1g25_spare,period_ns,0.8
alf_1g25_spare,power_mw,63.4211
alf_1g25_spare,setup_slack_ns,0.023811
alf_1g25_spare,synth_cells,30530
alf_1g25_spare,timed_endpoints,36846
alf_1g25_spare,wire_length_um,289296
alf_4k,bench_cycles,41283
alf_4k,bench_drain_waits,1412
alf_4k,bench_in_samples_per_kcycle,1000
alf_4k,bench_stall_falls,4656
alf_4k,bench_stall_lines,152
alf_4k,bench_stall_longest_lag,1
alf_4k,bench_stall_out_beats,18848
alf_4k,bench_stall_withheld_pct,49.8
alf_4k,cell_area_um2,4780.36
alf_4k,core_area_um2,20518.3
alf_4k,die_area_um2,21797.4
alf_4k,excepted_endpoints,4
alf_4k,exceptions,6
alf_4k,hold_slack_ns,0.008382
alf_4k,max_delays_ns,5.8889
alf_4k,period_ns,0.8889
alf_4k,power_mw,35.0317
alf_4k,setup_slack_ns,0.031074
alf_4k,synth_cells,23288
alf_4k,timed_endpoints,30270
alf_4k,wire_length_um,231971
alf_eco1,bench_cycles,21178
alf_eco1,bench_drain_waits,705
alf_eco1,bench_in_samples_per_kcycle,1999
alf_eco1,bench_stall_falls,3726
alf_eco1,bench_stall_lines,152
alf_eco1,bench_stall_longest_lag,1
alf_eco1,bench_stall_out_beats,18848
alf_eco1,bench_stall_withheld_pct,49.5
alf_eco1,cell_area_um2,6026.05
alf_eco1,core_area_um2,22641.5
alf_eco1,die_area_um2,23987.1
alf_eco1,excepted_endpoints,4
alf_eco1,exceptions,6
alf_eco1,hold_slack_ns,0.009525
alf_eco1,max_delays_ns,5.8889
alf_eco1,period_ns,0.8889
alf_eco1,power_mw,54.4894
alf_eco1,setup_slack_ns,0.021681
alf_eco1,synth_cells,30254
alf_eco1,timed_endpoints,34964
alf_eco1,wire_length_um,270858
