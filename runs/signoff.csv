name,figure,value
lae-eco,bench_block_cycles,128
lae-eco,bench_engines,15
lae-eco,bench_estimate_fixed_cycles,316
lae-eco,bench_estimate_load_pct,94.36
lae-eco,bench_frame_load_pct,97.64
lae-eco,bench_propagate_cycles_per_block,1.71
lae-eco,bench_propagate_fixed_cycles,275.2
lae-eco,bench_propagate_load_pct,2.91
lae-eco,bench_qp_cycles_per_block,1.5
lae-eco,bench_qp_fixed_cycles,240
lae-eco,bench_qp_load_pct,0.37
lae-eco,bench_reads_outstanding_max,128
lae-eco,bench_row_startup_cycles,342
lae-eco,block_engine_cycles,1920
lae-eco,cell_area_um2,13309.5
lae-eco,core_area_um2,31341
lae-eco,die_area_um2,31341
lae-eco,excepted_endpoints,238
lae-eco,exceptions,14
lae-eco,frozen_cells_moved_share,0.0141966
lae-eco,hold_slack_ns,0.011044
lae-eco,max_delays_ns,2.25
lae-eco,period_ns,1.25
lae-eco,power_mw,39.3959
lae-eco,setup_slack_ns,0.06132
lae-eco,synth_cells,65649
lae-eco,timed_endpoints,82318
lae-eco,wire_length_um,637270
lae-frozen,bench_block_cycles,128
lae-frozen,bench_engines,15
lae-frozen,bench_estimate_fixed_cycles,316
lae-frozen,bench_estimate_load_pct,94.36
lae-frozen,bench_frame_load_pct,97.64
lae-frozen,bench_propagate_cycles_per_block,1.71
lae-frozen,bench_propagate_fixed_cycles,275.2
lae-frozen,bench_propagate_load_pct,2.91
lae-frozen,bench_qp_cycles_per_block,1.5
lae-frozen,bench_qp_fixed_cycles,240
lae-frozen,bench_qp_load_pct,0.37
lae-frozen,bench_reads_outstanding_max,128
lae-frozen,bench_row_startup_cycles,342
lae-frozen,block_engine_cycles,1920
lae-frozen,cell_area_um2,13214.5
lae-frozen,core_area_um2,31341
lae-frozen,die_area_um2,31341
lae-frozen,excepted_endpoints,238
lae-frozen,exceptions,14
lae-frozen,hold_slack_ns,0.011068
lae-frozen,max_delays_ns,2.25
lae-frozen,period_ns,1.25
lae-frozen,power_mw,39.2755
lae-frozen,setup_slack_ns,0.069574
lae-frozen,synth_cells,65649
lae-frozen,timed_endpoints,82318
lae-frozen,wire_length_um,634038
lae-metal,bench_block_cycles,128
lae-metal,bench_engines,15
lae-metal,bench_estimate_fixed_cycles,316
lae-metal,bench_estimate_load_pct,94.36
lae-metal,bench_frame_load_pct,97.64
lae-metal,bench_propagate_cycles_per_block,1.71
lae-metal,bench_propagate_fixed_cycles,275.2
lae-metal,bench_propagate_load_pct,2.91
lae-metal,bench_qp_cycles_per_block,1.5
lae-metal,bench_qp_fixed_cycles,240
lae-metal,bench_qp_load_pct,0.37
lae-metal,bench_reads_outstanding_max,128
lae-metal,bench_row_startup_cycles,342
lae-metal,block_engine_cycles,1920
lae-metal,cell_area_um2,10409.5
lae-metal,core_area_um2,31341
lae-metal,die_area_um2,31341
lae-metal,excepted_endpoints,238
lae-metal,exceptions,12
lae-metal,hold_slack_ns,0.012405
lae-metal,max_delays_ns,1.25
lae-metal,period_ns,1.25
lae-metal,power_mw,58.1358
lae-metal,setup_slack_ns,0.035939
lae-metal,synth_cells,55797
lae-metal,timed_endpoints,58608
lae-metal,wire_length_um,463310
lae1g,bench_block_cycles,128
lae1g,bench_engines,15
lae1g,bench_estimate_fixed_cycles,366
lae1g,bench_estimate_load_pct,94.51
lae1g,bench_frame_load_pct,97.94
lae1g,bench_propagate_cycles_per_block,1.76
lae1g,bench_propagate_fixed_cycles,378.2
lae1g,bench_propagate_load_pct,3.01
lae1g,bench_qp_cycles_per_block,1.71
lae1g,bench_qp_fixed_cycles,284.2
lae1g,bench_qp_load_pct,0.42
lae1g,bench_reads_outstanding_max,128
lae1g,bench_row_startup_cycles,392
lae1g,block_engine_cycles,1920
lae1g,cell_area_um2,13555.2
lae1g,core_area_um2,31584
lae1g,die_area_um2,31584
lae1g,die_aspect,1.50242
lae1g,excepted_endpoints,238
lae1g,exceptions,14
lae1g,frame_load_1ghz_pct,78.352
lae1g,hold_slack_ns,0.009993
lae1g,max_delays_ns,1
lae1g,period_ns,1
lae1g,power_mw,48.4315
lae1g,setup_slack_ns,0.026598
lae1g,synth_cells,68132
lae1g,timed_endpoints,82322
lae1g,wire_length_um,616779
lae24,bench_block_cycles,80
lae24,bench_engines,24
lae24,bench_estimate_fixed_cycles,307
lae24,bench_estimate_load_pct,59.87
lae24,bench_frame_load_pct,63.15
lae24,bench_propagate_cycles_per_block,1.71
lae24,bench_propagate_fixed_cycles,275.2
lae24,bench_propagate_load_pct,2.91
lae24,bench_qp_cycles_per_block,1.5
lae24,bench_qp_fixed_cycles,240
lae24,bench_qp_load_pct,0.37
lae24,bench_reads_outstanding_max,128
lae24,bench_row_startup_cycles,507
lae24,block_engine_cycles,1920
lae24,cell_area_um2,14336.8
lae24,core_area_um2,33102.4
lae24,die_area_um2,33102.4
lae24,die_aspect,1.50109
lae24,excepted_endpoints,238
lae24,exceptions,14
lae24,hold_slack_ns,0.010335
lae24,max_delays_ns,2.25
lae24,period_ns,1.25
lae24,power_mw,42.8219
lae24,setup_slack_ns,0.070647
lae24,synth_cells,72379
lae24,timed_endpoints,86974
lae24,wire_length_um,710142
