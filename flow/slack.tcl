set out [file normalize $::env(SLACK_OUT)]
set delay $::env(SLACK_DELAY)

# layout and cells of the sign-off run
foreach lef $::env(SLACK_LEF) {
    read_lef $lef
}
foreach library $::env(SLACK_LIBERTY) {
    read_liberty $library
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)

# constraints
# the port budgets are measured from clock arrivals on the built tree, so the wires come first and the tree is marked built
set ::clock_tree_built 1
foreach {name value} $::env(SLACK_VARIABLES) {
    set ::$name $value
    set ::env($name) $value
}
cd $::env(SLACK_ROOT)
foreach sdc $::env(SLACK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the wires are read again after the constraints, as sign-off does, because a load set after the port budgets asked for
# clock arrivals reaches the timer only then
read_spef $::env(SLACK_SPEF)

# slack of every endpoint
set_cmd_units -time ns
report_worst_slack -$delay -digits 6 > $out/worst.txt
report_checks -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -format summary -digits 6 \
    -no_line_splits > $out/endpoints.txt
