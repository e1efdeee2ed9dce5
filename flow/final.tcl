set ::clock_tree_built 1
source flow/setup.tcl
read_db $results/eco.odb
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
# each macro's clock is traced back through its gate and buffers to its group clock, and the lead counts from the mean arrival at the other clock sinks of that group's tree, as the tree script counts it. The figure above counts from all clk registers, whose mean lies up to 30 ps after a group's own.
set group_of {}
set entry_cells {}
foreach macro_pin $macro_pins {
    set net [get_nets -quiet -of_objects $macro_pin]
    set root ""
    while {$net ni {"" NULL}} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set cell [get_cells -quiet -of_objects $driver]
        if {[llength $cell] == 1 && [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
        } elseif {[llength $cell] == 1 && [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
            set input [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
        } else {
            set root [get_full_name $net]
            break
        }
        lappend entry_cells [get_full_name $cell]
        set net [get_nets -quiet -of_objects $input]
    }
    if {$root eq ""} {
        error "final: the clock of [get_full_name $macro_pin] stops at an unconnected pin"
    }
    dict set group_of [get_full_name $macro_pin] $root
}
set group_mean {}
foreach root [lsort -unique [dict values $group_of]] {
    set sinks {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                lappend nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
            } elseif {[get_property $load is_clock] && ![get_property $cell is_memory] && [get_full_name $cell] ni $entry_cells} {
                lappend sinks $load
            }
        }
    }
    if {![llength $sinks]} {
        error "final: the tree of $root reaches no clock sink"
    }
    foreach scene {func_ss func_ff} {
        set times [arrivals $sinks $scene]
        dict set group_mean $root $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
}
set worst {}
foreach macro_pin $macro_pins {
    set name [get_full_name $macro_pin]
    set root [dict get $group_of $name]
    set line {}
    foreach scene {func_ss func_ff} {
        set time [arrivals [list $macro_pin] $scene]
        if {[llength $time] != 1} {
            error "final: no rising clock edge reaches $name in $scene"
        }
        set mean [dict get $group_mean $root $scene]
        set lead [expr {$mean - $time}]
        append line [format "  %s %6.1f mean %6.1f lead %5.1f" [string range $scene 5 end] $time $mean $lead]
        if {$scene eq "func_ss" && ($worst eq "" || $lead > [lindex $worst 0])} {
            set worst [list $lead $name]
        }
    }
    puts [format "macro lead: %-22s %-12s%s" $name $root $line]
}
puts [format "macro lead: worst at ss %.1f ps, %s" {*}$worst]
report_cell_shares final
report_design_area
