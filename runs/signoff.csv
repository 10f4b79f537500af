name,figure,value
ptc,bench_camera_beats_per_cycle,1
ptc,bench_latency_cycles,32
ptc,bench_pixels_per_cycle,1
ptc,cell_area_um2,7828.05
ptc,core_area_um2,59046.8
ptc,die_area_um2,61208.2
ptc,excepted_endpoints,5704
ptc,exceptions,21
ptc,hold_slack_ns,0.004253
ptc,max_delays_ns,15.893
ptc,period_ns,0.893
ptc,power_mw,60.0494
ptc,setup_slack_ns,0.025353
ptc,synth_cells,41959
ptc,timed_endpoints,42758
ptc,wire_length_um,547779
