name,figure,value
pfl_linker,bench_cycles,3280
pfl_linker,bench_event_interval_cycles,128
pfl_linker,bench_latency_cycles,224
pfl_linker,bench_mbist_from_ns,20735
pfl_linker,bench_mbist_to_ns,54335
pfl_linker,cell_area_um2,2.75841e+06
pfl_linker,core_area_um2,5.99327e+06
pfl_linker,die_area_um2,6.10207e+06
pfl_linker,die_aspect_ratio,1.49765
pfl_linker,excepted_endpoints,918
pfl_linker,exceptions,12
pfl_linker,hold_slack_ns,0.069919
pfl_linker,max_delays_ns,6.4
pfl_linker,period_ns,6.451
pfl_linker,power_mw,75.7344
pfl_linker,setup_slack_ns,0.133471
pfl_linker,synth_cells,135427
pfl_linker,timed_endpoints,98098
pfl_linker,wire_length_um,1.0755e+07
