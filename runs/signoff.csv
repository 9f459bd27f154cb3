name,figure,value
fbcd,bench_decode_mpixel_per_s,3400
fbcd,bench_wholetile_mpixel_per_s,3400
fbcd,cell_area_um2,8955.66
fbcd,core_area_um2,23204.8
fbcd,die_area_um2,24568.3
fbcd,excepted_endpoints,2958
fbcd,exceptions,12
fbcd,hold_slack_ns,0.014634
fbcd,max_delays_ns,16.764
fbcd,period_ns,1.176
fbcd,power_mw,113.997
fbcd,setup_slack_ns,0.06375
fbcd,synth_cells,47792
fbcd,timed_endpoints,52708
fbcd,wire_length_um,411403
