name,figure,value
fbcd,bench_decode_mpixel_per_s,3400
fbcd,bench_wholetile_mpixel_per_s,803.7
fbcd,cell_area_um2,7477.4
fbcd,core_area_um2,20849.8
fbcd,die_area_um2,22143.4
fbcd,excepted_endpoints,6846
fbcd,exceptions,13
fbcd,hold_slack_ns,0.009723
fbcd,max_delays_ns,17.264
fbcd,period_ns,1.176
fbcd,power_mw,112.705
fbcd,setup_slack_ns,0.048019
fbcd,synth_cells,43590
fbcd,timed_endpoints,42044
fbcd,wire_length_um,298242
