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
synthesize -effort high -power 30 -stages $out_dir/stages

# results
file mkdir $out_dir
write_netlist $out_dir/dslash_tile.v
report_results -power > $out_dir/results.rpt
report_power > $out_dir/power.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
