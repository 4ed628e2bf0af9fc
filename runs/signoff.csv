name,figure,value
idw_tile,bench_id_fill_gpix_s,5.602
idw_tile,bench_tile_quad_to_read_cycles,3
idw_tile,bench_tile_return_to_write_cycles,5
idw_tile,cell_area_um2,9822.95
idw_tile,core_area_um2,13810.2
idw_tile,die_area_um2,14324.3
idw_tile,excepted_endpoints,0
idw_tile,exceptions,2
idw_tile,hold_slack_ns,0.009229
idw_tile,period_ns,0.714
idw_tile,power_mw,36.3344
idw_tile,setup_slack_ns,0.012226
idw_tile,synth_cells,41674
idw_tile,timed_endpoints,62889
idw_tile,wire_length_um,424955
