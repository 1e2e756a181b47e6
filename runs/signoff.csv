name,figure,value
sccc_part,bench_frame_cycles,5182
sccc_part,cell_area_um2,481302
sccc_part,core_area_um2,1.14539e+06
sccc_part,die_area_um2,1.15377e+06
sccc_part,excepted_endpoints,0
sccc_part,exceptions,4
sccc_part,hold_slack_ns,0.131465
sccc_part,period_ns,8.333
sccc_part,power_mw,41.7461
sccc_part,setup_slack_ns,0.707781
sccc_part,synth_cells,23102
sccc_part,timed_endpoints,27236
sccc_part,wire_length_um,1.75742e+06
sccc_part-eco1,bench_frame_cycles,5182
sccc_part-eco1,cell_area_um2,481302
sccc_part-eco1,core_area_um2,1.14539e+06
sccc_part-eco1,die_area_um2,1.15377e+06
sccc_part-eco1,excepted_endpoints,0
sccc_part-eco1,exceptions,4
sccc_part-eco1,hold_slack_ns,0.131486
sccc_part-eco1,period_ns,8.333
sccc_part-eco1,power_mw,41.7493
sccc_part-eco1,setup_slack_ns,0.707339
sccc_part-eco1,synth_cells,23106
sccc_part-eco1,timed_endpoints,27236
sccc_part-eco1,wire_length_um,1.75831e+06
sccc_top,bench_frame_cycles,5182
sccc_top,cell_area_um2,648281
sccc_top,core_area_um2,5.11686e+06
sccc_top,die_area_um2,9.84321e+06
sccc_top,excepted_endpoints,3378
sccc_top,exceptions,11
sccc_top,hold_slack_ns,0.136546
sccc_top,max_delays_ns,8.333
sccc_top,period_ns,8.333
sccc_top,power_mw,247.394
sccc_top,setup_slack_ns,0.222573
sccc_top,synth_cells,25696
sccc_top,timed_endpoints,42584
sccc_top,wire_length_um,2.98454e+06
sccc_top-eco1,bench_frame_cycles,5182
sccc_top-eco1,cell_area_um2,648281
sccc_top-eco1,core_area_um2,5.11686e+06
sccc_top-eco1,die_area_um2,9.84321e+06
sccc_top-eco1,excepted_endpoints,3378
sccc_top-eco1,exceptions,11
sccc_top-eco1,hold_slack_ns,0.136546
sccc_top-eco1,max_delays_ns,8.333
sccc_top-eco1,period_ns,8.333
sccc_top-eco1,power_mw,247.408
sccc_top-eco1,setup_slack_ns,0.222573
sccc_top-eco1,synth_cells,25890
sccc_top-eco1,timed_endpoints,42584
sccc_top-eco1,wire_length_um,2.98533e+06
