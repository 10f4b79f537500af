name,figure,value
ptc,bench_camera_beats_per_cycle,1
ptc,bench_latency_cycles,32
ptc,bench_pixels_per_cycle,1
ptc,cell_area_um2,7792.06
ptc,cells_added,8818
ptc,core_area_um2,59046.8
ptc,die_area_um2,61208.2
ptc,excepted_endpoints,5948
ptc,exceptions,20
ptc,hold_slack_ns,0.009796
ptc,max_delays_ns,15.893
ptc,period_ns,0.893
ptc,power_mw,30.4154
ptc,setup_slack_ns,0.095614
ptc,synth_cells,42663
ptc,timed_endpoints,42976
ptc,wire_length_um,544631
ptc_96hz,bench_camera_beats_per_cycle,1
ptc_96hz,bench_latency_cycles,32
ptc_96hz,bench_pixels_per_cycle,1
ptc_96hz,cell_area_um2,7792.06
ptc_96hz,cells_added,8818
ptc_96hz,core_area_um2,59046.8
ptc_96hz,die_area_um2,61208.2
ptc_96hz,excepted_endpoints,5948
ptc_96hz,exceptions,20
ptc_96hz,hold_slack_ns,0.009796
ptc_96hz,max_delays_ns,15.837
ptc_96hz,period_ns,0.837
ptc_96hz,power_mw,32.4187
ptc_96hz,setup_slack_ns,0.039614
ptc_96hz,synth_cells,42663
ptc_96hz,timed_endpoints,42976
ptc_96hz,wire_length_um,544631
