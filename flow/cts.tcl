source flow/setup.tcl
read_db $results/place.odb
source flow/scenes.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# macro clock entries
# a macro, or the clock gate that serves macros alone, leaves the clock network while the tree is built, because the tree builder would give the macros a tree of their own that runs well ahead of the registers
set entries {}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [get_cells [$inst getName]] : [continue]} }]
foreach macro_pin [get_pins -of_objects $macros -filter "is_clock == 1 && direction == input"] {
    set net [get_nets -of_objects $macro_pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set entry $macro_pin
    if {[llength $driver] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_clock_gate]} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength [get_cells -of_objects $loads -filter "is_memory == 0"]] == 0} {
            set entry [get_pins -of_objects [get_cells -of_objects $driver] -filter "is_clock == 1 && direction == input"]
        }
    }
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $entry]]] findITerm [get_property $entry lib_pin_name]]
    if {[$iterm getNet] eq "NULL"} continue
    lappend entries [list $iterm [[$iterm getNet] getName] $macro_pin]
    $iterm disconnect
}
puts "cts: [llength $entries] macro clock entries taken off the network"

# tree
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
report_cts

# late arrival of the rising clock edge at a pin at SS, in ps
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_ss -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
        error "cts: no rising clock edge reaches [get_full_name $pin]"
    }
    return $late
}

# macro hook-up
# each macro joins the nearest leaf net of its group's tree or one above it, whichever brings its clock pin closest to 35 ps ahead of the mean register arrival of the group at SS, so that the macro inputs need little hold padding and the read path gains the same time
# a choice that puts the macro more than 50 ps ahead is taken only if no other is left, because routing was seen to add up to 35 ps to the lead and the plan allows 80
set early 35.0
set most 50.0
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trees {}
set added {}
foreach item $entries {
    lassign $item iterm root_name macro_pin
    lassign [[[$block findInst [get_full_name [get_cells -of_objects $macro_pin]]] findITerm [get_property $macro_pin lib_pin_name]] getAvgXY] found x y

    # the group's tree below its root: each net's parent, the leaves that reach registers, and every eighth register's arrival
    if {![dict exists $trees $root_name]} {
        set nets [list $root_name]
        set parents [dict create $root_name {}]
        set leaves {}
        set sinks {}
        set count 0
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set registers 0
            foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                    set child [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
                    dict set parents $child $net
                    lappend nets $child
                } elseif {[get_property $load is_clock]} {
                    if {[incr count] % 8 == 0} {
                        lappend sinks [clock_arrival $load]
                    }
                    incr registers
                }
            }
            if {$registers > 0} {
                lappend leaves [list $net {*}[lrange [[[[$block findNet $net] getFirstOutput] getInst] getLocation] 0 1]]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
        dict set trees $root_name [list $mean $parents $leaves]
    }
    lassign [dict get $trees $root_name] mean parents leaves

    # a clock gate of the macro moves to its clock pin at eight times the drive, since the x1 gate of the wrapper takes 170 ps to swing the pin; a macro without one gets a buffer there
    set inst [$iterm getInst]
    set name [string map {. _} [$inst getName]]_clock
    if {[[$inst getMaster] isBlock]} {
        set inst [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$inst findITerm Y] connect $net
        $iterm connect $net
        set iterm [$inst findITerm A]
    } else {
        $inst swapMaster $gate_master
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added [$inst getName]

    # a buffer that the entry may take in front of it, since the tree's levels lie too far apart to hit the lead without one
    set delay [odb::dbInst_create $block $buffer_master ${name}_delay]
    set delayed [odb::dbNet_create $block ${name}_delayed]
    [$delay findITerm Y] connect $delayed
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED

    # the nearest leaf and each net above it but the group's root are tried in turn, with and without the buffer
    set nearest [lindex [lsort -real -index 1 [lmap leaf $leaves {
        lassign $leaf net_name leaf_x leaf_y
        list $net_name [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    }]] 0 0]
    set best {}
    for {set net_name $nearest} {$net_name ne $root_name} {set net_name [dict get $parents $net_name]} {
        foreach through {0 1} {
            if {$through} {
                $iterm connect $delayed
                [$delay findITerm A] connect [$block findNet $net_name]
            } else {
                $iterm connect [$block findNet $net_name]
            }
            estimate_parasitics -placement
            set ahead [expr {$mean - [clock_arrival $macro_pin]}]
            set miss [expr {abs($ahead - $early) + ($ahead > $most ? 1000.0 : 0.0)}]
            $iterm disconnect
            [$delay findITerm A] disconnect
            if {$best eq "" || $miss < [lindex $best 2]} {
                set best [list $net_name $through $miss]
            }
        }
    }
    lassign $best net_name through
    if {$through} {
        $iterm connect $delayed
        [$delay findITerm A] connect [$block findNet $net_name]
        lappend added [$delay getName]
    } else {
        $iterm connect [$block findNet $net_name]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
    }
    estimate_parasitics -placement
    puts [format "cts: %s at %.1f ps, %.1f ps ahead of its group's registers, on %s%s" [get_full_name $macro_pin] \
        [clock_arrival $macro_pin] [expr {$mean - [clock_arrival $macro_pin]}] $net_name [expr {$through ? " through a buffer" : ""}]]
}
set_dont_touch $added

# static test nets
# test_mode is constant in every mode, so repair never sees its slew, which sign-off still reads. Its case analysis is lifted for one repair here and comes back with the constraints below.
foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
}
estimate_parasitics -placement
repair_design -slew_margin 20

# constraints on the built tree
# the port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
set_mode func
estimate_parasitics -placement

# repair at both corners in every mode
repair_design
repair_timing -setup
# hold keeps 15 ps in hand for what routing and extraction change
repair_hold 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# results
report_cts
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
}
foreach scene {func_ss func_ff} {
    report_clock_latency -clocks clk -scenes $scene
    report_clock_skew -clocks clk -scenes $scene
}
foreach scene {shift_ss shift_ff} {
    report_clock_latency -clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3} -scenes $scene
}
report_design_area

report_cell_shares cts

write_db $results/cts.odb
write_def $results/cts.def
