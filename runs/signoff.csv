name,figure,value
micromesh_bounds,bench_cycles,18013
micromesh_bounds,bench_lanes,3
micromesh_bounds,bench_triangle_cycles,510
micromesh_bounds,cell_area_um2,16711.9
micromesh_bounds,core_area_um2,66664
micromesh_bounds,die_area_um2,68975.3
micromesh_bounds,excepted_endpoints,1860
micromesh_bounds,exceptions,18
micromesh_bounds,hold_slack_ns,0.006771
micromesh_bounds,max_delays_ns,15.909
micromesh_bounds,period_ns,0.909
micromesh_bounds,power_mw,53.9885
micromesh_bounds,setup_slack_ns,0.014697
micromesh_bounds,synth_cells,120122
micromesh_bounds,timed_endpoints,62720
micromesh_bounds,triangle_lane_cycles,1530
micromesh_bounds,wire_length_um,750235
micromesh_bounds_errors,bench_cycles,18013
micromesh_bounds_errors,bench_lanes,3
micromesh_bounds_errors,bench_triangle_cycles,510
micromesh_bounds_errors,cell_area_um2,16568.3
micromesh_bounds_errors,core_area_um2,66664
micromesh_bounds_errors,die_area_um2,68975.3
micromesh_bounds_errors,excepted_endpoints,1868
micromesh_bounds_errors,exceptions,18
micromesh_bounds_errors,hold_slack_ns,0.007719
micromesh_bounds_errors,max_delays_ns,15.909
micromesh_bounds_errors,period_ns,0.909
micromesh_bounds_errors,power_mw,54.0277
micromesh_bounds_errors,setup_slack_ns,0.012346
micromesh_bounds_errors,synth_cells,120997
micromesh_bounds_errors,timed_endpoints,62687
micromesh_bounds_errors,triangle_lane_cycles,1530
micromesh_bounds_errors,wire_length_um,739325
