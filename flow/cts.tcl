source flow/setup.tcl
read_db $results/spares.odb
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
# every clock gate's branch takes a root of its own, so a BUFx24 root and BUFx12 leaves alone cost some 0.8 mW
# more at the workload than smaller cells in wider clusters
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_size 64 -sink_clustering_max_diameter 100
report_cts

# synchronizer leaves
# the stages of a synchronizer that the tree builder split are joined on the leaf that holds most of them, before any repair, so that the shared leaf meets hold between stages and nothing is inserted there
source flow/synchronizers.tcl
set synchronizers [synchronizer_chains]
foreach chain $synchronizers {
    set counts {}
    foreach stage $chain {
        dict incr counts [[[$stage findITerm CLK] getNet] getName]
    }
    set leaf [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]]
    foreach stage $chain {
        set iterm [$stage findITerm CLK]
        if {[$iterm getNet] ne $leaf} {
            puts "cts: [$stage getName] moved from [[$iterm getNet] getName] to [$leaf getName]"
            $iterm connect $leaf
        }
    }
}
check_synchronizers cts

# stages after the first are kept from repair with their nets
# the first stage stays free, because its D pin takes the delay cells that hold in the test modes may need on the reset input
foreach chain $synchronizers {
    foreach stage [lrange $chain 1 end] {
        $stage setDoNotTouch 1
    }
}

# late arrival of the rising clock edge at a pin at SS, in ps
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_ss -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
        error "cts: no rising clock edge reaches [get_full_name $pin]"
    }
    return $late
}

# macro hook-up
# each macro joins the nearest leaf net of its group's tree or one above it, whichever brings its clock pin closest to 35 ps ahead of the mean arrival of all clk registers at SS, so that the macro inputs need little hold padding and the read path gains the same time
# the lead counts from all clk registers, not the macro's own group, because a bank's address and write registers and its read data registers lie in other groups too, and the group trees end up to 35 ps apart
# a choice more than 45 ps ahead is taken only if no other is left. In run G the routed leads came out 2 ps below to 14 ps above the leads at the end of this stage, so 45 ps here keeps every routed lead within 65 ps, 15 ps inside the 80 ps that the plan allows.
set early 35.0
set most 45.0
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# reference registers
# every eighth clk register
set_mode func
set sinks {}
set count 0
foreach pin [get_pins -of_objects [get_cells -of_objects [all_registers -clock clk -edge_triggered -clock_pins] -filter "is_memory == 0"] -filter "is_clock == 1"] {
    if {[incr count] % 8 == 0} {
        lappend sinks $pin
    }
}

# group trees
# each group's tree below its root: each net's parent and the leaves that reach registers
set trees {}
foreach item $entries {
    set root_name [lindex $item 1]
    if {[dict exists $trees $root_name]} continue
    set nets [list $root_name]
    set parents [dict create $root_name {}]
    set leaves {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                set child [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
                dict set parents $child $net
                lappend nets $child
            } elseif {[get_property $load is_clock]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves [list $net {*}[lrange [[[[$block findNet $net] getFirstOutput] getInst] getLocation] 0 1]]
        }
    }
    dict set trees $root_name [list $parents $leaves]
}

# leads of macro clock pins over the clk registers
# the mean is taken afresh each time, because every macro that joins a tree net slows the registers below it as well
proc clock_leads {sinks pins} {
    estimate_parasitics -placement
    set times [lmap sink $sinks { clock_arrival $sink }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lmap pin $pins { expr {$mean - [clock_arrival $pin]} }
}

# entry cells
set hookups {}
set added {}
foreach item $entries {
    lassign $item iterm root_name macro_pin
    lassign [[[$block findInst [get_full_name [get_cells -of_objects $macro_pin]]] findITerm [get_property $macro_pin lib_pin_name]] getAvgXY] found x y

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

    # up to three buffers that the entry may take in front of it, since the tree's levels lie 20 to 40 ps apart and one buffer moves the lead by about 17 ps
    set delays {}
    set delayed {}
    foreach step {1 2 3} {
        set delay [odb::dbInst_create $block $buffer_master ${name}_delay$step]
        set delayed_net [odb::dbNet_create $block ${name}_delayed$step]
        [$delay findITerm Y] connect $delayed_net
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        lappend delays $delay
        lappend delayed $delayed_net
    }

    set nearest [lindex [lsort -real -index 1 [lmap leaf [lindex [dict get $trees $root_name] 1] {
        lassign $leaf net_name leaf_x leaf_y
        list $net_name [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    }]] 0 0]
    lappend hookups [list $iterm $root_name $macro_pin $delays $delayed $nearest]
}

# connection of an entry to a tree net through the first few of its delay buffers
proc hook_up {iterm delays delayed net through} {
    $iterm disconnect
    foreach delay $delays {
        [$delay findITerm A] disconnect
    }
    foreach delay [lrange $delays 0 $through-1] delayed_net [lrange $delayed 0 $through-1] {
        [$delay findITerm A] connect $net
        set net $delayed_net
    }
    $iterm connect $net
}

# choice
# the nearest leaf and each net above it but the group's root are tried in turn, through none to three buffers, and a buffer more is not tried once the lead falls short of the target
# each choice is judged by the summed misses of all the connected macros of the group, because a macro that joins a net moves the leads of the macros already on it, and the macros choose again until no choice changes
set choices {}
set joined [dict map {root_name tree} $trees { list }]
for {set round 1} {$round <= 5} {incr round} {
    set changed 0
    foreach hookup $hookups {
        lassign $hookup iterm root_name macro_pin delays delayed nearest
        set parents [lindex [dict get $trees $root_name] 0]
        set pin_name [get_full_name $macro_pin]
        set pins [list $macro_pin]
        foreach other [dict get $joined $root_name] {
            if {[get_full_name $other] ne $pin_name} {
                set pins [linsert $pins 0 $other]
            }
        }
        set misses {}
        for {set net_name $nearest} {$net_name ne $root_name} {set net_name [dict get $parents $net_name]} {
            foreach through {0 1 2 3} {
                hook_up $iterm $delays $delayed [$block findNet $net_name] $through
                set leads [clock_leads $sinks $pins]
                dict set misses [list $net_name $through] [tcl::mathop::+ {*}[lmap lead $leads {
                    expr {abs($lead - $early) + ($lead > $most ? 1000.0 : 0.0)}
                }]]
                if {[lindex $leads end] < $early} break
            }
        }
        set best [lindex [lsort -real -stride 2 -index 1 $misses] 0]
        if {[dict exists $choices $pin_name] && [dict exists $misses [dict get $choices $pin_name]] &&
            [dict get $misses [dict get $choices $pin_name]] <= [dict get $misses $best] + 0.1} {
            set best [dict get $choices $pin_name]
        }
        lassign $best net_name through
        hook_up $iterm $delays $delayed [$block findNet $net_name] $through
        if {![dict exists $choices $pin_name] || [dict get $choices $pin_name] ne [list $net_name $through]} {
            set changed 1
        }
        dict set choices $pin_name [list $net_name $through]
        dict set joined $root_name $pins
    }
    puts "cts: macro hook-up round $round [expr {$changed ? {changed some choices} : {kept every choice}}]"
    if {!$changed} break
}

# delay buffers that no entry took
foreach hookup $hookups {
    lassign $hookup iterm root_name macro_pin delays delayed
    set through [lindex [dict get $choices [get_full_name $macro_pin]] 1]
    foreach delay [lrange $delays 0 $through-1] {
        lappend added [$delay getName]
    }
    foreach delay [lrange $delays $through end] delayed_net [lrange $delayed $through end] {
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed_net
    }
}
set_dont_touch $added

# leads as built
foreach hookup $hookups {
    lassign $hookup iterm root_name macro_pin
    lassign [dict get $choices [get_full_name $macro_pin]] net_name through
    set ahead [clock_leads $sinks [list $macro_pin]]
    puts [format "cts: %s at %.1f ps, %.1f ps ahead of the clk registers, on %s through %d buffers" [get_full_name $macro_pin] \
        [clock_arrival $macro_pin] $ahead $net_name $through]
}

# static test nets
# scan_en and test_mode are held by case analysis in some modes, so repair would not see their slew there, which sign-off still reads. Their case analysis is lifted for one repair here and comes back with the constraints below. The stitch has already built test_mode's tree, which is kept from repair.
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
# setup repair here sizes cells and adds no buffers, because on a tree that nearly meets, buffering was seen to add about 4,000 buffers for a few picoseconds at one end; what sizing leaves is repaired on the global routes
# it changes the cells of failing paths alone (tools/layout_hooks.tcl): sizing all cells together changed 6,922 cells for 24 failing ends in run AO, and left SLVT and upsized cells on paths with slack to spare, which drew power
repair_failing_setup -skip_buffering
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
