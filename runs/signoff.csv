name,figure,value
dspc,bench_fft2048_cycles,3155
dspc,bench_fft2048_period_cycles,4553
dspc,bench_fir32_cycles_per_output,5.985
dspc,bench_idle_end_ns,20892.3
dspc,bench_idle_start_ns,18392.2
dspc,bench_sustained_end_ns,16613.4
dspc,bench_sustained_start_ns,4264.7
dspc,cell_area_um2,9614.82
dspc,core_area_um2,29180.9
dspc,die_area_um2,30107.8
dspc,excepted_endpoints,1894
dspc,exceptions,14
dspc,hold_slack_ns,0.018928
dspc,max_delays_ns,0.904
dspc,period_ns,0.904
dspc,power_mw,71.7243
dspc,setup_slack_ns,0.031224
dspc,synth_cells,55318
dspc,timed_endpoints,46964
dspc,wire_length_um,495433
dspc_eco,bench_fft2048_cycles,3155
dspc_eco,bench_fft2048_period_cycles,4553
dspc_eco,bench_fir32_cycles_per_output,5.985
dspc_eco,bench_idle_end_ns,20892.3
dspc_eco,bench_idle_start_ns,18392.2
dspc_eco,bench_sustained_end_ns,16613.4
dspc_eco,bench_sustained_start_ns,4264.7
dspc_eco,cell_area_um2,9614.82
dspc_eco,core_area_um2,29180.9
dspc_eco,die_area_um2,30107.8
dspc_eco,excepted_endpoints,1894
dspc_eco,exceptions,14
dspc_eco,hold_slack_ns,0.018928
dspc_eco,max_delays_ns,0.904
dspc_eco,period_ns,0.904
dspc_eco,power_mw,71.7244
dspc_eco,setup_slack_ns,0.031224
dspc_eco,synth_cells,55080
dspc_eco,timed_endpoints,46964
dspc_eco,wire_length_um,495999
dspc_fast,bench_fft2048_cycles,3156
dspc_fast,bench_fft2048_period_cycles,4709
dspc_fast,bench_fir32_cycles_per_output,5.986
dspc_fast,bench_idle_end_ns,19617.4
dspc_fast,bench_idle_start_ns,17117.2
dspc_fast,bench_sustained_end_ns,15338.4
dspc_fast,bench_sustained_start_ns,3842.2
dspc_fast,cell_area_um2,9487.35
dspc_fast,core_area_um2,29180.9
dspc_fast,die_area_um2,30107.8
dspc_fast,excepted_endpoints,1898
dspc_fast,exceptions,14
dspc_fast,hold_slack_ns,0.013652
dspc_fast,max_delays_ns,0.8138
dspc_fast,period_ns,0.8138
dspc_fast,power_mw,76.3656
dspc_fast,setup_slack_ns,0.025307
dspc_fast,synth_cells,57030
dspc_fast,timed_endpoints,46973
dspc_fast,wire_length_um,489299
dspc_lanes2,bench_fft2048_cycles,6228
dspc_lanes2,bench_fft2048_period_cycles,7781
dspc_lanes2,bench_fir32_cycles_per_output,11.992
dspc_lanes2,bench_idle_end_ns,29619
dspc_lanes2,bench_idle_start_ns,27118.4
dspc_lanes2,bench_sustained_end_ns,25339.7
dspc_lanes2,bench_sustained_start_ns,6342.2
dspc_lanes2,cell_area_um2,7043.12
dspc_lanes2,core_area_um2,24690.7
dspc_lanes2,die_area_um2,25543.9
dspc_lanes2,excepted_endpoints,1896
dspc_lanes2,exceptions,14
dspc_lanes2,hold_slack_ns,0.013013
dspc_lanes2,max_delays_ns,0.8138
dspc_lanes2,period_ns,0.8138
dspc_lanes2,power_mw,72.6394
dspc_lanes2,setup_slack_ns,0.025174
dspc_lanes2,synth_cells,40249
dspc_lanes2,timed_endpoints,37498
dspc_lanes2,wire_length_um,368567
dspc_lanes6,bench_fft2048_cycles,2130
dspc_lanes6,bench_fft2048_period_cycles,3683
dspc_lanes6,bench_fir32_cycles_per_output,3.998
dspc_lanes6,bench_idle_end_ns,16279.2
dspc_lanes6,bench_idle_start_ns,13778.4
dspc_lanes6,bench_sustained_end_ns,11999.7
dspc_lanes6,bench_sustained_start_ns,3007.2
dspc_lanes6,cell_area_um2,13274.6
dspc_lanes6,core_area_um2,34214.7
dspc_lanes6,die_area_um2,35217.8
dspc_lanes6,excepted_endpoints,2884
dspc_lanes6,exceptions,14
dspc_lanes6,hold_slack_ns,0.011318
dspc_lanes6,max_delays_ns,0.8138
dspc_lanes6,period_ns,0.8138
dspc_lanes6,power_mw,82.8177
dspc_lanes6,setup_slack_ns,0.02402
dspc_lanes6,synth_cells,77771
dspc_lanes6,timed_endpoints,64488
dspc_lanes6,wire_length_um,715921
