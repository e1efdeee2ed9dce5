set ::clock_tree_built 1
source flow/setup.tcl
read_db $results/recover.odb
source flow/scenes.tcl

set block [ord::get_db_block]
set final $results/final
file mkdir $final

# hand-off files
# the netlist leaves out taps and fill, which have no function
write_def $final/dslash_tile.def
write_db $final/dslash_tile.odb
set physical [lmap master [get_lib_cells {*/TAPCELL* */FILLER* */DECAP*}] { get_name $master }]
write_verilog -remove_cells [lsort -unique $physical] $final/dslash_tile.v

# checks of the layout
check_placement -verbose
set antenna_nets [check_antennas -report_file $final/antenna.rpt]
if {$antenna_nets > 0} {
    error "final: $antenna_nets nets break antenna rules"
}
drt::check_drc -output_file $final/route_drc.rpt

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/dslash_tile.spef
read_spef $final/dslash_tile.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
    report_tns -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# clock arrival at registers and macros, by scene
proc arrivals {pins scene} {
    set late {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock time]} {
            lappend late $time
        }
    }
    return $late
}
set macro_pins [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "is_clock == 1 && direction == input"]
foreach {mode clocks} {func clk shift {scan_clk0 scan_clk1 scan_clk2 scan_clk3}} {
    set_mode $mode
    foreach scene [list ${mode}_ss ${mode}_ff] {
        foreach clock $clocks {
            set pins [get_pins -of_objects [get_cells -of_objects [all_registers -clock $clock -edge_triggered -clock_pins] -filter "is_memory == 0"] -filter "is_clock == 1"]
            set times [arrivals $pins $scene]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "final: %s %s registers %.1f to %.1f ps, mean %.1f ps" $scene $clock \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
        }
        if {$mode eq "func"} {
            set times [arrivals $macro_pins $scene]
            puts [format "final: %s macros %.1f to %.1f ps ahead of the mean" $scene \
                [expr {$mean - [tcl::mathfunc::max {*}$times]}] [expr {$mean - [tcl::mathfunc::min {*}$times]}]]
        }
    }
}
set_mode func

# macro clock lead
# the lead of each macro's clock over the mean arrival of all clk registers, as the tree script aims it
set registers [get_pins -of_objects [get_cells -of_objects [all_registers -clock clk -edge_triggered -clock_pins] -filter "is_memory == 0"] -filter "is_clock == 1"]
set reference {}
foreach scene {func_ss func_ff} {
    set times [arrivals $registers $scene]
    dict set reference $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set worst {}
foreach macro_pin $macro_pins {
    set name [get_full_name $macro_pin]
    set line {}
    foreach scene {func_ss func_ff} {
        set time [arrivals [list $macro_pin] $scene]
        if {[llength $time] != 1} {
            error "final: no rising clock edge reaches $name in $scene"
        }
        set mean [dict get $reference $scene]
        set lead [expr {$mean - $time}]
        append line [format "  %s %6.1f mean %6.1f lead %5.1f" [string range $scene 5 end] $time $mean $lead]
        if {$scene eq "func_ss" && ($worst eq "" || $lead > [lindex $worst 0])} {
            set worst [list $lead $name]
        }
    }
    puts [format "macro lead: %-22s%s" $name $line]
}
puts [format "macro lead: worst at ss %.1f ps, %s" {*}$worst]

# synchronizers
# each stage-to-stage path at SS gives the resolution time, and at FF its hold slack on the shared leaf
source flow/synchronizers.tcl
check_synchronizers final
proc path_slack {from to delay scene} {
    with_output_to_variable text [list report_checks -from $from -to $to -path_delay $delay -scenes $scene -format end -no_line_splits]
    if {![regexp -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text -> slack]} {
        error "final: no $delay path from [get_full_name $from] to [get_full_name $to] in $scene"
    }
    return $slack
}
foreach chain [synchronizer_chains] {
    set leaf [[[[lindex $chain 0] findITerm CLK] getNet] getName]
    foreach stage [lrange $chain 0 end-1] next [lrange $chain 1 end] {
        set from [get_pins [$stage getName]/CLK]
        set to [get_pins [$next getName]/D]
        set cells [lindex [synchronizer_link $stage $next] 1]
        report_checks -from $from -to $to -path_delay max -scenes func_ss -format full_clock_expanded -digits 1
        puts [format "synchronizer: %s to %s on %s through %s, setup slack %s ps at ss, hold slack %s ps at ff" \
            [$stage getName] [$next getName] $leaf [join [lmap cell $cells { [$cell getMaster] getName }] {, }] \
            [path_slack $from $to max func_ss] [path_slack $from $to min func_ff]]
    }
}
report_cell_shares final
report_design_area
