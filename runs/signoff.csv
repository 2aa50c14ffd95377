name,figure,value
lae-frozen,bench_block_cycles,128
lae-frozen,bench_engines,15
lae-frozen,bench_propagate_cycles_per_block,1.71
lae-frozen,bench_row_startup_cycles,168
lae-frozen,block_engine_cycles,1920
lae-frozen,cell_area_um2,10800.3
lae-frozen,core_area_um2,31341
lae-frozen,die_area_um2,31341
lae-frozen,excepted_endpoints,238
lae-frozen,exceptions,12
lae-frozen,hold_slack_ns,0.011468
lae-frozen,max_delays_ns,1.25
lae-frozen,period_ns,1.25
lae-frozen,power_mw,58.7508
lae-frozen,setup_slack_ns,0.047581
lae-frozen,synth_cells,55572
lae-frozen,timed_endpoints,58662
lae-frozen,wire_length_um,458431
