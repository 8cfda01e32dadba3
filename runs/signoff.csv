name,figure,value
pfl_linker,bench_cycles,3280
pfl_linker,bench_event_interval_cycles,128
pfl_linker,bench_latency_cycles,224
pfl_linker,cell_area_um2,2.16828e+06
pfl_linker,core_area_um2,5.04157e+06
pfl_linker,die_area_um2,5.14141e+06
pfl_linker,die_aspect_ratio,1.49867
pfl_linker,excepted_endpoints,910
pfl_linker,exceptions,12
pfl_linker,hold_slack_ns,0.047738
pfl_linker,max_delays_ns,6.4
pfl_linker,period_ns,6.451
pfl_linker,power_mw,64.2502
pfl_linker,setup_slack_ns,0.124721
pfl_linker,synth_cells,108298
pfl_linker,timed_endpoints,74600
pfl_linker,wire_length_um,8.98245e+06
pfl_linker_eco1,bench_cycles,3280
pfl_linker_eco1,bench_event_interval_cycles,128
pfl_linker_eco1,bench_latency_cycles,224
pfl_linker_eco1,cell_area_um2,2.16828e+06
pfl_linker_eco1,core_area_um2,5.04157e+06
pfl_linker_eco1,die_area_um2,5.14141e+06
pfl_linker_eco1,die_aspect_ratio,1.49867
pfl_linker_eco1,excepted_endpoints,942
pfl_linker_eco1,exceptions,12
pfl_linker_eco1,hold_slack_ns,0.047486
pfl_linker_eco1,max_delays_ns,6.4
pfl_linker_eco1,period_ns,6.451
pfl_linker_eco1,power_mw,64.2518
pfl_linker_eco1,setup_slack_ns,0.124721
pfl_linker_eco1,synth_cells,108263
pfl_linker_eco1,timed_endpoints,74672
pfl_linker_eco1,wire_length_um,8.99311e+06
