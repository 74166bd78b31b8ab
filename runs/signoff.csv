name,figure,value
stereo_rerender,bench_latency_cycles,49200
stereo_rerender,bench_line_cycles,16296
stereo_rerender,cell_area_um2,14508.7
stereo_rerender,cell_power_mw,23.0364
stereo_rerender,core_area_um2,123797
stereo_rerender,die_area_um2,127564
stereo_rerender,excepted_endpoints,0
stereo_rerender,exceptions,1
stereo_rerender,hold_slack_ns,0.009667
stereo_rerender,period_ns,0.909
stereo_rerender,power_mw,85.9976
stereo_rerender,setup_slack_ns,0.059372
stereo_rerender,synth_cells,63709
stereo_rerender,timed_endpoints,124806
stereo_rerender,wire_length_um,1.55397e+06
stereo_rerender_1250,bench_latency_cycles,49200
stereo_rerender_1250,bench_line_cycles,16296
stereo_rerender_1250,cell_area_um2,14508.7
stereo_rerender_1250,cell_power_mw,26.1229
stereo_rerender_1250,core_area_um2,123797
stereo_rerender_1250,die_area_um2,127564
stereo_rerender_1250,excepted_endpoints,0
stereo_rerender_1250,exceptions,1
stereo_rerender_1250,hold_slack_ns,0.009667
stereo_rerender_1250,period_ns,0.8
stereo_rerender_1250,power_mw,97.2768
stereo_rerender_1250,setup_slack_ns,0.038372
stereo_rerender_1250,synth_cells,63709
stereo_rerender_1250,timed_endpoints,124806
stereo_rerender_1250,wire_length_um,1.55397e+06
