name,figure,value
cell_writer,bench_block_uses_min,6
cell_writer,bench_cells_per_cycle,7.409
cell_writer,bench_cells_per_cycle_banks8,8
cell_writer,bench_lane_to_write_cycles,8
cell_writer,cell_area_um2,15119.9
cell_writer,core_area_um2,32265.4
cell_writer,die_area_um2,33062.3
cell_writer,excepted_endpoints,18350
cell_writer,exceptions,13
cell_writer,hold_slack_ns,0.008707
cell_writer,max_delays_ns,5.9
cell_writer,period_ns,1.111
cell_writer,power_mw,98.0572
cell_writer,setup_slack_ns,0.031258
cell_writer,synth_cells,79169
cell_writer,timed_endpoints,95836
cell_writer,wire_length_um,974850
cell_writer_1ghz,bench_block_uses_min,6
cell_writer_1ghz,bench_cells_per_cycle,7.407
cell_writer_1ghz,bench_cells_per_cycle_banks8,8
cell_writer_1ghz,bench_lane_to_write_cycles,8
cell_writer_1ghz,cell_area_um2,15263.8
cell_writer_1ghz,core_area_um2,32265.4
cell_writer_1ghz,die_area_um2,33062.3
cell_writer_1ghz,excepted_endpoints,18350
cell_writer_1ghz,exceptions,13
cell_writer_1ghz,hold_slack_ns,0.009461
cell_writer_1ghz,max_delays_ns,5.9
cell_writer_1ghz,period_ns,1
cell_writer_1ghz,power_mw,107.918
cell_writer_1ghz,setup_slack_ns,0.013445
cell_writer_1ghz,synth_cells,79123
cell_writer_1ghz,timed_endpoints,95836
cell_writer_1ghz,wire_length_um,974470
cell_writer_config_eco,bench_block_uses_min,6
cell_writer_config_eco,bench_cells_per_cycle,7.419
cell_writer_config_eco,bench_cells_per_cycle_banks8,8
cell_writer_config_eco,bench_lane_to_write_cycles,8
cell_writer_config_eco,cell_area_um2,15164.5
cell_writer_config_eco,core_area_um2,32265.4
cell_writer_config_eco,die_area_um2,33062.3
cell_writer_config_eco,excepted_endpoints,18350
cell_writer_config_eco,exceptions,13
cell_writer_config_eco,hold_slack_ns,0.008708
cell_writer_config_eco,max_delays_ns,5.9
cell_writer_config_eco,period_ns,1.0695
cell_writer_config_eco,power_mw,101.016
cell_writer_config_eco,setup_slack_ns,0.010502
cell_writer_config_eco,synth_cells,78439
cell_writer_config_eco,timed_endpoints,95836
cell_writer_config_eco,wire_length_um,975291
cell_writer_eco,bench_block_uses_min,6
cell_writer_eco,bench_cells_per_cycle,7.419
cell_writer_eco,bench_cells_per_cycle_banks8,8
cell_writer_eco,bench_lane_to_write_cycles,8
cell_writer_eco,cell_area_um2,15120.3
cell_writer_eco,core_area_um2,32265.4
cell_writer_eco,die_area_um2,33062.3
cell_writer_eco,excepted_endpoints,18350
cell_writer_eco,exceptions,13
cell_writer_eco,hold_slack_ns,0.008708
cell_writer_eco,max_delays_ns,5.9
cell_writer_eco,period_ns,1.0695
cell_writer_eco,power_mw,101.013
cell_writer_eco,setup_slack_ns,0.015584
cell_writer_eco,synth_cells,79169
cell_writer_eco,timed_endpoints,95836
cell_writer_eco,wire_length_um,974893
