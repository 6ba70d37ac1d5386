name,figure,value
wapiti,bench_busy_pct,73.5
wapiti,bench_cycles,158684
wapiti,bench_dropped_samples,0
wapiti,bench_unmix_line_cycles,32
wapiti,cell_area_um2,1.00902e+06
wapiti,core_area_um2,2.97107e+06
wapiti,die_area_um2,6.1802e+06
wapiti,excepted_endpoints,24276
wapiti,exceptions,36
wapiti,hold_slack_ns,0.058627
wapiti,max_delays_ns,24.95
wapiti,period_ns,7.35
wapiti,power_mw,61.4197
wapiti,setup_slack_ns,0.072412
wapiti,synth_cells,40601
wapiti,timed_endpoints,57024
wapiti,wire_length_um,3.79152e+06
