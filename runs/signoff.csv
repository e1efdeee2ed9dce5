name,figure,value
dslash_tile,bench_lanes,4
dslash_tile,bench_peak_from_ns,3361
dslash_tile,bench_peak_to_ns,9847
dslash_tile,bench_site_cycles,432
dslash_tile,cell_area_um2,7326.9
dslash_tile,cell_power_mw,16.7038
dslash_tile,core_area_um2,55897.6
dslash_tile,die_area_um2,57976.6
dslash_tile,excepted_endpoints,182
dslash_tile,exceptions,15
dslash_tile,hold_slack_ns,0.013601
dslash_tile,lane_site_cycles,1728
dslash_tile,max_delays_ns,0.833
dslash_tile,period_ns,0.833
dslash_tile,power_mw,30.4946
dslash_tile,setup_slack_ns,0.015981
dslash_tile,synth_cells,40993
dslash_tile,timed_endpoints,56333
dslash_tile,wire_length_um,565185
dslash_tile-shift,bench_lanes,4
dslash_tile-shift,bench_peak_from_ns,3401
dslash_tile-shift,bench_peak_to_ns,6401
dslash_tile-shift,bench_site_cycles,432
dslash_tile-shift,cell_area_um2,7326.9
dslash_tile-shift,cell_power_mw,3.77664
dslash_tile-shift,core_area_um2,55897.6
dslash_tile-shift,die_area_um2,57976.6
dslash_tile-shift,excepted_endpoints,182
dslash_tile-shift,exceptions,15
dslash_tile-shift,hold_slack_ns,0.013601
dslash_tile-shift,lane_site_cycles,1728
dslash_tile-shift,max_delays_ns,0.833
dslash_tile-shift,period_ns,0.833
dslash_tile-shift,power_mw,7.13242
dslash_tile-shift,setup_slack_ns,0.015981
dslash_tile-shift,synth_cells,40993
dslash_tile-shift,timed_endpoints,56333
dslash_tile-shift,wire_length_um,565185
