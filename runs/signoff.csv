name,figure,value
norma_asrc,bench_channels,64
norma_asrc,bench_frame_cycles,2070
norma_asrc,cell_area_um2,1.29995e+06
norma_asrc,core_area_um2,5.47069e+06
norma_asrc,die_area_um2,9.72504e+06
norma_asrc,excepted_endpoints,47708
norma_asrc,exceptions,42
norma_asrc,hold_slack_ns,0.016607
norma_asrc,max_delays_ns,78.333
norma_asrc,period_ns,8.333
norma_asrc,power_mw,35.0143
norma_asrc,setup_slack_ns,0.220538
norma_asrc,synth_cells,87965
norma_asrc,timed_endpoints,78013
norma_asrc,wire_length_um,4.52095e+06
