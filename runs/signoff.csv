name,figure,value
bps,bench_vector_cycles,528
bps,cell_area_um2,9725.49
bps,core_area_um2,29682
bps,die_area_um2,31160.2
bps,die_aspect,1.3886
bps,excepted_endpoints,0
bps,exceptions,2
bps,hold_slack_ns,0.004227
bps,period_ns,0.888
bps,power_mw,52.9838
bps,setup_slack_ns,0.017237
bps,synth_cells,64443
bps,timed_endpoints,42176
bps,wire_length_um,490326
bps_1200,bench_vector_cycles,528
bps_1200,cell_area_um2,9604.81
bps_1200,core_area_um2,29682
bps_1200,die_area_um2,31160.2
bps_1200,excepted_endpoints,0
bps_1200,exceptions,2
bps_1200,hold_slack_ns,0.002723
bps_1200,period_ns,0.833
bps_1200,power_mw,56.8801
bps_1200,setup_slack_ns,0.006188
bps_1200,synth_cells,64709
bps_1200,timed_endpoints,42324
bps_1200,wire_length_um,484209
bps_flag,bench_vector_cycles,528
bps_flag,cell_area_um2,9729
bps_flag,core_area_um2,29682
bps_flag,die_area_um2,31160.2
bps_flag,die_aspect,1.3886
bps_flag,excepted_endpoints,0
bps_flag,exceptions,2
bps_flag,hold_slack_ns,0.004244
bps_flag,period_ns,0.888
bps_flag,power_mw,53.0044
bps_flag,setup_slack_ns,0.017228
bps_flag,synth_cells,64758
bps_flag,timed_endpoints,42192
bps_flag,wire_length_um,492262
