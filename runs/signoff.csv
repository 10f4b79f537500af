name,figure,value
ptc,bench_camera_beats_per_cycle,1
ptc,bench_latency_cycles,32
ptc,bench_pixels_per_cycle,1
ptc,cell_area_um2,7661.94
ptc,core_area_um2,58736.5
ptc,die_area_um2,60892.3
ptc,excepted_endpoints,5704
ptc,exceptions,21
ptc,hold_slack_ns,0.011303
ptc,max_delays_ns,15.893
ptc,period_ns,0.893
ptc,power_mw,59.5626
ptc,setup_slack_ns,0.018869
ptc,synth_cells,40494
ptc,timed_endpoints,42346
ptc,wire_length_um,538216
