name,figure,value
ptc,bench_camera_beats_per_cycle,1
ptc,bench_latency_cycles,32
ptc,bench_pixels_per_cycle,1
ptc,cell_area_um2,7719.66
ptc,cells_added,8397
ptc,core_area_um2,59046.8
ptc,die_area_um2,61208.2
ptc,excepted_endpoints,5942
ptc,exceptions,20
ptc,hold_slack_ns,0.010441
ptc,max_delays_ns,15.893
ptc,period_ns,0.893
ptc,power_mw,30.0971
ptc,setup_slack_ns,0.030242
ptc,synth_cells,42462
ptc,timed_endpoints,43220
ptc,wire_length_um,546454
ptc-fallback,bench_camera_beats_per_cycle,1
ptc-fallback,bench_latency_cycles,32
ptc-fallback,bench_pixels_per_cycle,1
ptc-fallback,cell_area_um2,7996.85
ptc-fallback,core_area_um2,59046.8
ptc-fallback,die_area_um2,61208.2
ptc-fallback,excepted_endpoints,5926
ptc-fallback,exceptions,20
ptc-fallback,hold_slack_ns,0.008069
ptc-fallback,max_delays_ns,15.893
ptc-fallback,period_ns,0.893
ptc-fallback,power_mw,60.0993
ptc-fallback,setup_slack_ns,0.027847
ptc-fallback,synth_cells,42944
ptc-fallback,timed_endpoints,43000
ptc-fallback,wire_length_um,568461
ptc-polarity,bench_camera_beats_per_cycle,1
ptc-polarity,bench_latency_cycles,32
ptc-polarity,bench_pixels_per_cycle,1
ptc-polarity,cell_area_um2,8276.45
ptc-polarity,core_area_um2,59046.8
ptc-polarity,die_area_um2,61208.2
ptc-polarity,excepted_endpoints,5942
ptc-polarity,exceptions,22
ptc-polarity,hold_slack_ns,0.007215
ptc-polarity,max_delays_ns,15.893
ptc-polarity,period_ns,0.893
ptc-polarity,power_mw,30.5358
ptc-polarity,setup_slack_ns,0.038464
ptc-polarity,synth_cells,42462
ptc-polarity,timed_endpoints,43224
ptc-polarity,wire_length_um,563440
