name,figure,value
norma_asrc,bench_channels,64
norma_asrc,bench_frame_cycles,2070
norma_asrc,cell_area_um2,1.3303e+06
norma_asrc,core_area_um2,5.47069e+06
norma_asrc,die_area_um2,9.72504e+06
norma_asrc,excepted_endpoints,46832
norma_asrc,exceptions,39
norma_asrc,hold_slack_ns,0.024535
norma_asrc,max_delays_ns,78.333
norma_asrc,period_ns,8.333
norma_asrc,power_mw,34.0868
norma_asrc,setup_slack_ns,-0.785645
norma_asrc,synth_cells,101631
norma_asrc,timed_endpoints,77052
norma_asrc,wire_length_um,5.03932e+06
