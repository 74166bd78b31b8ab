name,figure,value
stereo_rerender,bench_latency_cycles,49200
stereo_rerender,bench_line_cycles,16296
stereo_rerender,cell_area_um2,14892.9
stereo_rerender,cell_power_mw,24.1397
stereo_rerender,core_area_um2,123797
stereo_rerender,die_area_um2,127564
stereo_rerender,excepted_endpoints,0
stereo_rerender,exceptions,1
stereo_rerender,hold_slack_ns,0.008608
stereo_rerender,period_ns,0.909
stereo_rerender,power_mw,87.0996
stereo_rerender,setup_slack_ns,0.060341
stereo_rerender,synth_cells,66378
stereo_rerender,timed_endpoints,127129
stereo_rerender,wire_length_um,1.58968e+06
stereo_rerender_1250,bench_latency_cycles,49200
stereo_rerender_1250,bench_line_cycles,16296
stereo_rerender_1250,cell_area_um2,14892.9
stereo_rerender_1250,cell_power_mw,27.3754
stereo_rerender_1250,core_area_um2,123797
stereo_rerender_1250,die_area_um2,127564
stereo_rerender_1250,excepted_endpoints,0
stereo_rerender_1250,exceptions,1
stereo_rerender_1250,hold_slack_ns,0.008608
stereo_rerender_1250,period_ns,0.8
stereo_rerender_1250,power_mw,98.5278
stereo_rerender_1250,setup_slack_ns,0.039341
stereo_rerender_1250,synth_cells,66378
stereo_rerender_1250,timed_endpoints,127129
stereo_rerender_1250,wire_length_um,1.58968e+06
