name,figure,value
stereo_rerender,bench_latency_cycles,49200
stereo_rerender,bench_line_cycles,16296
stereo_rerender,cell_area_um2,14390.2
stereo_rerender,core_area_um2,123797
stereo_rerender,die_area_um2,127564
stereo_rerender,excepted_endpoints,0
stereo_rerender,exceptions,1
stereo_rerender,hold_slack_ns,0.007565
stereo_rerender,period_ns,0.909
stereo_rerender,power_mw,85.7068
stereo_rerender,setup_slack_ns,0.060735
stereo_rerender,synth_cells,63659
stereo_rerender,timed_endpoints,124801
stereo_rerender,wire_length_um,1.52783e+06
