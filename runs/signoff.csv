name,figure,value
tnr,bench_latency_extra_cycles,14
tnr,bench_line_pixels,2048
tnr,bench_pixels_per_cycle,2
tnr,cell_area_um2,473627
tnr,core_area_um2,5.47445e+06
tnr,die_area_um2,5.66929e+06
tnr,excepted_endpoints,4444
tnr,exceptions,12
tnr,hold_slack_ns,0.051265
tnr,latency_spread_cycles,0
tnr,max_delays_ns,13.333
tnr,period_ns,13.333
tnr,power_mw,100.676
tnr,setup_slack_ns,0.199421
tnr,synth_cells,42972
tnr,timed_endpoints,33275
tnr,wire_length_um,3.27726e+06
