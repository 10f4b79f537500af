name,figure,value
ptc,bench_camera_beats_per_cycle,1
ptc,bench_latency_cycles,32
ptc,bench_pixels_per_cycle,1
ptc,cell_area_um2,7940.53
ptc,core_area_um2,59046.8
ptc,die_area_um2,61208.2
ptc,excepted_endpoints,5684
ptc,exceptions,20
ptc,hold_slack_ns,0.010032
ptc,max_delays_ns,15.893
ptc,period_ns,0.893
ptc,power_mw,60.0559
ptc,setup_slack_ns,0.027849
ptc,synth_cells,42745
ptc,timed_endpoints,42720
ptc,wire_length_um,556935
