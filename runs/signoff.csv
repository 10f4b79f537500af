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
