name,figure,value
sccc_part,bench_frame_cycles,5182
sccc_part,cell_area_um2,459328
sccc_part,core_area_um2,1.1186e+06
sccc_part,die_area_um2,1.12682e+06
sccc_part,excepted_endpoints,0
sccc_part,exceptions,4
sccc_part,hold_slack_ns,0.132559
sccc_part,period_ns,8.333
sccc_part,power_mw,40.3046
sccc_part,setup_slack_ns,0.486435
sccc_part,synth_cells,21812
sccc_part,timed_endpoints,26502
sccc_part,wire_length_um,1.60335e+06
