name,figure,value
dslash_tile,bench_lanes,4
dslash_tile,bench_peak_from_ns,3903
dslash_tile,bench_peak_to_ns,11679
dslash_tile,bench_site_cycles,432
dslash_tile,cell_area_um2,7638.51
dslash_tile,cell_power_mw,14.3486
dslash_tile,core_area_um2,55897.6
dslash_tile,die_area_um2,57976.6
dslash_tile,excepted_endpoints,182
dslash_tile,exceptions,15
dslash_tile,hold_slack_ns,0.009568
dslash_tile,lane_site_cycles,1728
dslash_tile,max_delays_ns,1
dslash_tile,period_ns,1
dslash_tile,power_mw,25.7732
dslash_tile,setup_slack_ns,0.028599
dslash_tile,synth_cells,42675
dslash_tile,timed_endpoints,56372
dslash_tile,wire_length_um,557478
dslash_tile-shift,bench_lanes,4
dslash_tile-shift,bench_peak_from_ns,3943
dslash_tile-shift,bench_peak_to_ns,6943
dslash_tile-shift,bench_site_cycles,432
dslash_tile-shift,cell_area_um2,7638.51
dslash_tile-shift,cell_power_mw,4.0882
dslash_tile-shift,core_area_um2,55897.6
dslash_tile-shift,die_area_um2,57976.6
dslash_tile-shift,excepted_endpoints,182
dslash_tile-shift,exceptions,15
dslash_tile-shift,hold_slack_ns,0.009568
dslash_tile-shift,lane_site_cycles,1728
dslash_tile-shift,max_delays_ns,1
dslash_tile-shift,period_ns,1
dslash_tile-shift,power_mw,6.884
dslash_tile-shift,setup_slack_ns,0.028599
dslash_tile-shift,synth_cells,42675
dslash_tile-shift,timed_endpoints,56372
dslash_tile-shift,wire_length_um,557478
