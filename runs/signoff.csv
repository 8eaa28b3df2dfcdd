name,figure,value
bleak_ssp-base,bench_cycles,4791
bleak_ssp-base,bench_frame_cycles,251
bleak_ssp-base,bench_idle_end_ns,37171
bleak_ssp-base,bench_idle_start_ns,8603
bleak_ssp-base,bench_release_hold_windows,281
bleak_ssp-base,bench_rrdy_latency,7
bleak_ssp-base,bench_window_end_ns,31828
bleak_ssp-base,bench_window_start_ns,8603
bleak_ssp-base,cell_area_um2,1.50643e+06
bleak_ssp-base,core_area_um2,4.97106e+06
bleak_ssp-base,die_area_um2,5.02968e+06
bleak_ssp-base,excepted_endpoints,9278
bleak_ssp-base,exceptions,10
bleak_ssp-base,hold_slack_ns,0.064284
bleak_ssp-base,max_delays_ns,7
bleak_ssp-base,period_ns,7.142
bleak_ssp-base,power_mw,66.3987
bleak_ssp-base,setup_slack_ns,0.301448
bleak_ssp-base,synth_cells,108351
bleak_ssp-base,timed_endpoints,59327
bleak_ssp-base,wire_length_um,6.65505e+06
bleak_ssp-e3,bench_cycles,4719
bleak_ssp-e3,bench_frame_cycles,251
bleak_ssp-e3,bench_idle_end_ns,36828
bleak_ssp-e3,bench_idle_start_ns,8263
bleak_ssp-e3,bench_rrdy_latency,7
bleak_ssp-e3,bench_window_end_ns,31336
bleak_ssp-e3,bench_window_start_ns,8263
bleak_ssp-e3,cell_area_um2,1.52303e+06
bleak_ssp-e3,core_area_um2,4.98449e+06
bleak_ssp-e3,die_area_um2,5.0432e+06
bleak_ssp-e3,excepted_endpoints,9072
bleak_ssp-e3,exceptions,10
bleak_ssp-e3,hold_slack_ns,0.046487
bleak_ssp-e3,max_delays_ns,7
bleak_ssp-e3,period_ns,7.142
bleak_ssp-e3,power_mw,70.765
bleak_ssp-e3,setup_slack_ns,0.130172
bleak_ssp-e3,synth_cells,102934
bleak_ssp-e3,timed_endpoints,58174
bleak_ssp-e3,wire_length_um,6.42478e+06
bleak_ssp-r8e,hold_slack_ns,0.000268
bleak_ssp-r8e,period_ns,7.142
bleak_ssp-r8e,setup_slack_ns,-0.736406
bleak_ssp-r8f,bench_cycles,4719
bleak_ssp-r8f,bench_frame_cycles,251
bleak_ssp-r8f,bench_idle_end_ns,36828
bleak_ssp-r8f,bench_idle_start_ns,8263
bleak_ssp-r8f,bench_rrdy_latency,7
bleak_ssp-r8f,bench_window_end_ns,31336
bleak_ssp-r8f,bench_window_start_ns,8263
bleak_ssp-r8f,cell_area_um2,1.53881e+06
bleak_ssp-r8f,core_area_um2,4.98449e+06
bleak_ssp-r8f,die_area_um2,5.0432e+06
bleak_ssp-r8f,excepted_endpoints,9118
bleak_ssp-r8f,exceptions,10
bleak_ssp-r8f,hold_slack_ns,0.024608
bleak_ssp-r8f,max_delays_ns,7
bleak_ssp-r8f,period_ns,7.142
bleak_ssp-r8f,power_mw,66.2143
bleak_ssp-r8f,setup_slack_ns,-0.37868
bleak_ssp-r8f,synth_cells,102064
bleak_ssp-r8f,timed_endpoints,57734
bleak_ssp-r8f,wire_length_um,6.28346e+06
bleak_ssp-r8g,hold_slack_ns,-0.002793
bleak_ssp-r8g,period_ns,7.142
bleak_ssp-r8g,setup_slack_ns,-0.121617
bleak_ssp-r8g,wire_length_um,6.28845e+06
bleak_ssp-shrink,bench_cycles,4791
bleak_ssp-shrink,bench_frame_cycles,251
bleak_ssp-shrink,bench_idle_end_ns,37171
bleak_ssp-shrink,bench_idle_start_ns,8603
bleak_ssp-shrink,bench_release_hold_windows,281
bleak_ssp-shrink,bench_rrdy_latency,7
bleak_ssp-shrink,bench_window_end_ns,31828
bleak_ssp-shrink,bench_window_start_ns,8603
bleak_ssp-shrink,cell_area_um2,1.57871e+06
bleak_ssp-shrink,core_area_um2,4.51193e+06
bleak_ssp-shrink,die_area_um2,4.56765e+06
bleak_ssp-shrink,excepted_endpoints,9274
bleak_ssp-shrink,exceptions,10
bleak_ssp-shrink,hold_slack_ns,0.074349
bleak_ssp-shrink,max_delays_ns,7
bleak_ssp-shrink,period_ns,7.142
bleak_ssp-shrink,power_mw,72.4573
bleak_ssp-shrink,setup_slack_ns,0.214821
bleak_ssp-shrink,synth_cells,108351
bleak_ssp-shrink,timed_endpoints,59858
bleak_ssp-shrink,wire_length_um,7.42573e+06
