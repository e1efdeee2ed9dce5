lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# standard cells at the slow corner, then the macros, whose views are in ns and pF
foreach vt {R L} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_2*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# cells
# flops must have a scan twin, so the Q-output and negative-edge flops stay out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL*}

# registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top dslash_tile -language 1800-2017 {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# the reset bypass multiplexers are kit cells and must stay as instantiated
set_dont_touch [get_cells {u_rst_sync_clk u_rst_sync_pclk u_apb.u_version}]

# power
# the ports of the workload test price switching, and a weight on power turns register enables into clock gates
# at the 1.2 GHz grade, medium effort with a power weight of 1 left the layout 0.65 mW over the standard-cell budget,
# most of it in the multipliers' cones; high effort with 1% of power worth 30% of area met it (runs AF and AI to AK of the record "Speed grade 1.2 GHz")
read_activity -scope dslash_tile_tb.dut $::env(ACTIVITY_VCD)

# operators
# any change of the text draws the build of the operators anew: release 1.4's version value alone left the lanes'
# product alignment unmerged, for 786 more cells, 1,686 more placed instances and 0.47 mW more at sign-off (run AN of
# the record "Release 1.4"), so the build follows the operator choices of the 1.2 GHz grade's synthesis (run AL),
# which SYNTH_LIKE names, where they still fit; FLOW-063 counts the operators built so
set build_options [list -effort high -power 30]
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend build_options -like $::env(SYNTH_LIKE)
}
synthesize {*}$build_options -stages $out_dir/stages

# results
file mkdir $out_dir
write_netlist $out_dir/dslash_tile.v
report_results -power > $out_dir/results.rpt
report_power > $out_dir/power.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
# the operator choices of this build, for a later build to follow (SYNTH_CHOICES names the file)
if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
    report_choices > $::env(SYNTH_CHOICES)
}
report_checks -path_count 10 > $out_dir/timing.rpt
