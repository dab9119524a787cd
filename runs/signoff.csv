name,figure,value
cell_writer,bench_cells_per_cycle,7.409
cell_writer,bench_cells_per_cycle_banks8,8
cell_writer,bench_lane_to_write_cycles,8
cell_writer,cell_area_um2,15209.1
cell_writer,core_area_um2,32265.4
cell_writer,die_area_um2,33062.3
cell_writer,excepted_endpoints,18350
cell_writer,exceptions,13
cell_writer,hold_slack_ns,0.006712
cell_writer,max_delays_ns,5.9
cell_writer,period_ns,1.111
cell_writer,power_mw,98.2437
cell_writer,setup_slack_ns,0.023261
cell_writer,synth_cells,79169
cell_writer,timed_endpoints,95836
cell_writer,wire_length_um,978285
