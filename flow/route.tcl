set ::clock_tree_built 1
source flow/setup.tcl
read_db $results/cts.odb
source flow/scenes.tcl

# layers
# M8 and M9 carry the supply mesh alone; clock trunks go on M5 and up, as the tree was estimated
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
global_route -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
# setup repair changes the cells of failing paths alone (tools/layout_hooks.tcl): sizing all cells together swapped
# 4,074 cells to another threshold voltage in run AO with no end failing, 1,245 of them to SLVT
repair_design
repair_failing_setup
repair_hold 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
}

# detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# antennas
# the kit's technology file has no antenna rules, so this check must find nothing
set antenna_nets [check_antennas -report_file $results/route_antenna.rpt]
if {$antenna_nets > 0} {
    error "route: $antenna_nets nets break antenna rules"
}

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $results/route.odb
write_def $results/route.def

# timing on extracted wires
# extraction comes after the files are written, because it drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
}
foreach scene {func_ss func_ff} {
    report_clock_latency -clocks clk -scenes $scene
    report_clock_skew -clocks clk -scenes $scene
}
report_cell_shares route
