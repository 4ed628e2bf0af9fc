name,figure,value
biak_idw,bench_export_to_read_cycles,7
biak_idw,bench_id_fill_gpix_s,44.818
biak_idw,bench_return_to_write_cycles,5
biak_idw,cell_area_um2,6061.42
biak_idw,core_area_um2,156544
biak_idw,die_area_um2,159338
biak_idw,excepted_endpoints,1266
biak_idw,exceptions,22
biak_idw,hold_slack_ns,0.010944
biak_idw,max_delays_ns,11.964
biak_idw,period_ns,0.714
biak_idw,power_mw,304.699
biak_idw,setup_slack_ns,0.039506
biak_idw,synth_cells,22037
biak_idw,timed_endpoints,54864
biak_idw,wire_length_um,489464
idw_tile,bench_id_fill_gpix_s,5.602
idw_tile,bench_tile_quad_to_read_cycles,3
idw_tile,bench_tile_return_to_write_cycles,5
idw_tile,cell_area_um2,9718.77
idw_tile,core_area_um2,13810.6
idw_tile,die_area_um2,14325.3
idw_tile,excepted_endpoints,0
idw_tile,exceptions,2
idw_tile,hold_slack_ns,0.008885
idw_tile,period_ns,0.714
idw_tile,power_mw,34.8109
idw_tile,setup_slack_ns,0.016357
idw_tile,synth_cells,41715
idw_tile,timed_endpoints,62894
idw_tile,wire_length_um,444702
