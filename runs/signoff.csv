name,figure,value
norma_asrc,bench_channels,64
norma_asrc,bench_frame_cycles,2070
norma_asrc,cell_area_um2,1.27788e+06
norma_asrc,core_area_um2,5.47069e+06
norma_asrc,die_area_um2,9.72504e+06
norma_asrc,excepted_endpoints,47374
norma_asrc,exceptions,39
norma_asrc,hold_slack_ns,0.040842
norma_asrc,max_delays_ns,78.333
norma_asrc,period_ns,8.333
norma_asrc,power_mw,34.6187
norma_asrc,setup_slack_ns,0.286464
norma_asrc,synth_cells,87660
norma_asrc,timed_endpoints,77857
norma_asrc,wire_length_um,4.4283e+06
