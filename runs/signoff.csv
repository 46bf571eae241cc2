name,figure,value
alf,bench_cycles,21178
alf,bench_in_samples_per_kcycle,1999
alf,cell_area_um2,5938.71
alf,core_area_um2,28897.3
alf,die_area_um2,30415
alf,excepted_endpoints,4
alf,exceptions,6
alf,hold_slack_ns,0.002415
alf,max_delays_ns,5.8889
alf,period_ns,0.8889
alf,power_mw,54.4807
alf,setup_slack_ns,0.013341
alf,synth_cells,30147
alf,timed_endpoints,34964
alf,wire_length_um,286407
