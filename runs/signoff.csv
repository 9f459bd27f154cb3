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
fbcd_1000,bench_decode_mpixel_per_s,4000
fbcd_1000,bench_wholetile_mpixel_per_s,4000
fbcd_1000,cell_area_um2,9698
fbcd_1000,core_area_um2,17905.8
fbcd_1000,die_area_um2,19106.1
fbcd_1000,excepted_endpoints,3752
fbcd_1000,exceptions,12
fbcd_1000,hold_slack_ns,0.018107
fbcd_1000,max_delays_ns,16.5
fbcd_1000,period_ns,1
fbcd_1000,power_mw,125.195
fbcd_1000,setup_slack_ns,0.060107
fbcd_1000,synth_cells,49225
fbcd_1000,timed_endpoints,57756
fbcd_1000,wire_length_um,393151
fbcd_1_1,bench_decode_mpixel_per_s,3400
fbcd_1_1,bench_wholetile_mpixel_per_s,3400
fbcd_1_1,cell_area_um2,9041.07
fbcd_1_1,core_area_um2,23204.8
fbcd_1_1,die_area_um2,24568.3
fbcd_1_1,excepted_endpoints,3204
fbcd_1_1,exceptions,12
fbcd_1_1,hold_slack_ns,0.014699
fbcd_1_1,max_delays_ns,16.764
fbcd_1_1,period_ns,1.176
fbcd_1_1,power_mw,114.191
fbcd_1_1,setup_slack_ns,0.063784
fbcd_1_1,synth_cells,48842
fbcd_1_1,timed_endpoints,53172
fbcd_1_1,wire_length_um,423331
fbcd_1_4,bench_decode_mpixel_per_s,4000
fbcd_1_4,bench_wholetile_mpixel_per_s,4000
fbcd_1_4,cell_area_um2,9831.44
fbcd_1_4,core_area_um2,17905.8
fbcd_1_4,die_area_um2,19106.1
fbcd_1_4,excepted_endpoints,4154
fbcd_1_4,exceptions,12
fbcd_1_4,hold_slack_ns,0.018332
fbcd_1_4,max_delays_ns,16.5
fbcd_1_4,period_ns,1
fbcd_1_4,power_mw,125.81
fbcd_1_4,setup_slack_ns,0.04942
fbcd_1_4,synth_cells,49848
fbcd_1_4,timed_endpoints,58557
fbcd_1_4,wire_length_um,402437
fbcd_1_5,bench_decode_mpixel_per_s,4000
fbcd_1_5,bench_wholetile_mpixel_per_s,4000
fbcd_1_5,cell_area_um2,9831.44
fbcd_1_5,core_area_um2,17905.8
fbcd_1_5,die_area_um2,19106.1
fbcd_1_5,excepted_endpoints,4154
fbcd_1_5,exceptions,12
fbcd_1_5,hold_slack_ns,0.018332
fbcd_1_5,max_delays_ns,16.5
fbcd_1_5,period_ns,1
fbcd_1_5,power_mw,125.81
fbcd_1_5,setup_slack_ns,0.049421
fbcd_1_5,synth_cells,50033
fbcd_1_5,timed_endpoints,58557
fbcd_1_5,wire_length_um,402593
fbcd_1_6,bench_decode_mpixel_per_s,4000
fbcd_1_6,bench_wholetile_mpixel_per_s,4000
fbcd_1_6,cell_area_um2,9831.44
fbcd_1_6,core_area_um2,17905.8
fbcd_1_6,die_area_um2,19106.1
fbcd_1_6,excepted_endpoints,4154
fbcd_1_6,exceptions,12
fbcd_1_6,hold_slack_ns,0.018333
fbcd_1_6,max_delays_ns,16.5
fbcd_1_6,period_ns,1
fbcd_1_6,power_mw,125.806
fbcd_1_6,setup_slack_ns,0.049421
fbcd_1_6,synth_cells,49992
fbcd_1_6,timed_endpoints,58557
fbcd_1_6,wire_length_um,402717
fbcd_1_7,bench_decode_mpixel_per_s,4000
fbcd_1_7,bench_wholetile_mpixel_per_s,4000
fbcd_1_7,cell_area_um2,10003.3
fbcd_1_7,core_area_um2,17905.8
fbcd_1_7,die_area_um2,19106.1
fbcd_1_7,excepted_endpoints,4236
fbcd_1_7,exceptions,12
fbcd_1_7,hold_slack_ns,0.018806
fbcd_1_7,max_delays_ns,16.5
fbcd_1_7,period_ns,1
fbcd_1_7,power_mw,126.113
fbcd_1_7,setup_slack_ns,0.035902
fbcd_1_7,synth_cells,50281
fbcd_1_7,timed_endpoints,58970
fbcd_1_7,wire_length_um,410743
fbcd_compact,bench_decode_mpixel_per_s,3400
fbcd_compact,bench_wholetile_mpixel_per_s,3400
fbcd_compact,cell_area_um2,9032.28
fbcd_compact,core_area_um2,17905.8
fbcd_compact,die_area_um2,19106.1
fbcd_compact,excepted_endpoints,3200
fbcd_compact,exceptions,12
fbcd_compact,hold_slack_ns,0.016281
fbcd_compact,max_delays_ns,16.764
fbcd_compact,period_ns,1.176
fbcd_compact,power_mw,113.843
fbcd_compact,setup_slack_ns,0.075792
fbcd_compact,synth_cells,48842
fbcd_compact,timed_endpoints,53170
fbcd_compact,wire_length_um,382022
