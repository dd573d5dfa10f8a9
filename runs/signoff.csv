name,figure,value
washboard_tts,bench_egress_line_rate_pct,99.9
washboard_tts,bench_frames_lost,0
washboard_tts,bench_tt_dispatch_latency_ns,84.23
washboard_tts,cell_area_um2,1.64087e+06
washboard_tts,core_area_um2,8.64757e+06
washboard_tts,die_area_um2,8.79323e+06
washboard_tts,die_aspect,2.97561
washboard_tts,excepted_endpoints,1596
washboard_tts,exceptions,23
washboard_tts,hold_slack_ns,0.050053
washboard_tts,max_delays_ns,51
washboard_tts,period_ns,13.333
washboard_tts,power_mw,186.657
washboard_tts,setup_slack_ns,0.241618
washboard_tts,synth_cells,111796
washboard_tts,timed_endpoints,128055
washboard_tts,wire_length_um,9.75779e+06
