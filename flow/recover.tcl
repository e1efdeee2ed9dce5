set ::clock_tree_built 1
source flow/setup.tcl
read_db $results/eco.odb
source flow/scenes.tcl

# power recovery on the routed database
# after the last setup and hold repair, each data cell of LVT or SLVT whose paths keep enough setup slack goes to the
# next slower threshold voltage (SLVT to LVT, LVT to RVT), as often as slack allows. A kit cell of another threshold
# voltage has the same footprint and pins, so no wire changes. The slower cell draws less internal, switching (its
# input capacitance) and leakage power, which the sign-off power check prices at the workload's peak.
# repair_timing -recover_power judges its moves by area and took them back at 1.2 GHz (run AG of the record "Speed
# grade 1.2 GHz"), so the swaps are scripted here and each is timed on the extracted wires.

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $results/recover_start.spef
read_spef $results/recover_start.spef

# setup slack that each path through a swapped cell keeps at SS, in every mode, in ps
# the flow's extraction reads some 6 ps more setup slack than sign-off's (run AO: +10.2 against +4.5 ps)
set keep 20.0
set modes_timed {func shift capture}

# RECOVER_UNCHECKED=1 swaps every candidate unchecked, once, to see the check of the ends below take swaps back; never in the flow
set unchecked [expr {[info exists ::env(RECOVER_UNCHECKED)] && $::env(RECOVER_UNCHECKED) eq "1"}]
if {$unchecked} {
    puts "recover: RECOVER_UNCHECKED is set, so every candidate is swapped without its own check"
}

# worst setup slack through a cell's output pins in every mode
proc cell_slack {cell} {
    global modes_timed
    set worst 1e30
    foreach mode $modes_timed {
        set_mode $mode
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    set_mode func
    return $worst
}

proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            return $master
        }
    }
    return NULL
}

# candidates: data cells of the kit, free for repair, on no clock network; spares, synchronizer stages and cells
# kept from repair stay as they are
proc candidates {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
        if {[slower_master [$master getName]] eq "NULL"} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
                break
            }
        }
        if {$on_clock} continue
        set cell [get_cells [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]]
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
        lappend found [list $inst $cell]
    }
    return $found
}

# setup ends under the kept slack in a mode, with their slack, by pin name
proc ends_under {mode limit} {
    set_mode $mode
    set ends {}
    foreach scene [lmap scene [sta::scenes] { expr {[string match ${mode}_* [$scene name]] ? [$scene name] : [continue]} }] {
        with_output_to_variable text [list report_checks -path_delay max -scenes $scene -slack_max $limit \
            -group_path_count 100000 -endpoint_path_count 1 -format end -no_line_splits]
        foreach line [split $text \n] {
            if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name slack]} {
                if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
                    dict set ends $name $slack
                }
            }
        }
    }
    set_mode func
    return $ends
}

# cells on the worst setup path to an end in a mode
proc path_cells {mode end} {
    set_mode $mode
    set pattern [string map {[ \\[ ] \\]} $end]
    set to [get_pins -quiet $pattern]
    if {[llength $to] == 0} {
        set to [get_ports $pattern]
    }
    with_output_to_variable text [list report_checks -path_delay max -to $to -format full -no_line_splits]
    set_mode func
    set cells {}
    foreach line [split $text \n] {
        if {[regexp {^\s+\S+\s+\S+\s+[\^v] (\S+)/\S+ \(} $line -> name]} {
            # the database's names carry the escapes that the report leaves out
            dict set cells [string map {[ \\[ ] \\]} $name] 1
        }
    }
    return [dict keys $cells]
}

# cells that drive an input of the given cells: a slower edge on a side input slows the cell's output on every path
proc side_drivers {names} {
    global block
    set drivers {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    dict set drivers [[$other getInst] getName] 1
                }
            }
        }
    }
    return [dict keys $drivers]
}

report_worst_slack -max
report_worst_slack -min
report_cell_shares recover_start
set before {}
foreach mode $modes_timed {
    dict set before $mode [ends_under $mode $keep]
}

set swapped 0
set tried 0
# the cell that each swapped instance had before the stage
set original {}
for {set round 1} {$round <= 2} {incr round} {
    # the cells with most slack first, since they take a swap most surely
    set ranked {}
    foreach item [candidates] {
        lassign $item inst cell
        set slack [cell_slack $cell]
        if {$slack >= $keep} {
            lappend ranked [list $inst $cell $slack]
        }
    }
    set ranked [lsort -real -decreasing -index 2 $ranked]
    set round_swapped 0
    foreach item $ranked {
        lassign $item inst cell
        set old [$inst getMaster]
        set new [slower_master [$old getName]]
        incr tried
        $inst swapMaster $new
        if {!$unchecked && [cell_slack $cell] < $keep} {
            $inst swapMaster $old
        } else {
            incr round_swapped
            if {![dict exists $original [$inst getName]]} {
                dict set original [$inst getName] $old
            }
        }
    }
    incr swapped $round_swapped
    puts "recover: round $round, [llength $ranked] cells with $keep ps in hand, $round_swapped swapped to a slower threshold voltage"
    if {$round_swapped == 0 || $unchecked} break
}
puts "recover: $swapped swaps of $tried tried"

# ends that the swaps of other cells slowed below the kept slack
# a swap is judged by the paths through the swapped cell, but the slower edges that it passes on also slow other
# paths through the cells behind it; every end under the kept slack that was not there before, or whose slack fell,
# gets the swapped cells of its worst path back, until none is left
for {set round 1} {$round <= 5} {incr round} {
    set undone 0
    set worse 0
    foreach mode $modes_timed {
        set old_ends [dict get $before $mode]
        dict for {end slack} [ends_under $mode $keep] {
            if {[dict exists $old_ends $end] && $slack >= [dict get $old_ends $end] - 0.1} continue
            incr worse
            puts [format "recover: %s end %s at %.1f ps, %s before" $mode $end $slack \
                [expr {[dict exists $old_ends $end] ? [format "%.1f ps" [dict get $old_ends $end]] : "at least $keep ps"}]]
            set path [path_cells $mode $end]
            foreach name [concat $path [side_drivers $path]] {
                if {[dict exists $original $name]} {
                    set inst [$block findInst $name]
                    $inst swapMaster [dict get $original $name]
                    dict unset original $name
                    incr undone
                }
            }
        }
    }
    puts "recover: check $round, $worse ends slowed under $keep ps, $undone swaps taken back"
    if {$worse == 0} break
    if {$undone == 0} {
        error "recover: $worse ends are slower than before the swaps, and none of their cells was swapped"
    }
}
if {$worse > 0} {
    error "recover: $worse ends are still slower than before the swaps"
}

# pins over a slew, capacitance or fanout limit in any mode, by the database's instance name and pin
proc electrical_pins {} {
    global modes_timed
    set pins {}
    foreach mode $modes_timed {
        set_mode $mode
        with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
        foreach line [split $text \n] {
            if {![string match *VIOLATED* $line]} continue
            if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> name]} {
                error "recover: unparsed line of the electrical check: $line"
            }
            dict set pins $name 1
        }
    }
    set_mode func
    return [dict keys $pins]
}

# RECOVER_CHECK_PLANT=hold adds 50 ps of hold uncertainty and =slew a 5 ps transition limit, to see the checks
# below take swaps back and fail; never in the flow
if {[info exists ::env(RECOVER_CHECK_PLANT)]} {
    foreach mode $modes_timed {
        set_mode $mode
        switch -- $::env(RECOVER_CHECK_PLANT) {
            hold { set_clock_uncertainty -hold 50 [all_clocks] }
            slew { set_max_transition 5 [current_design] }
            default { error "recover: unknown RECOVER_CHECK_PLANT '$::env(RECOVER_CHECK_PLANT)'" }
        }
    }
    set_mode func
    puts "recover: RECOVER_CHECK_PLANT=$::env(RECOVER_CHECK_PLANT) is set, so the checks below must fail"
}

# a slower cell drives a weaker edge: any swapped cell on a pin over a limit, driving its net or an input of its
# cell, is taken back
for {set round 1} {$round <= 5} {incr round} {
    set pins [electrical_pins]
    set undone 0
    set unmatched 0
    foreach pin $pins {
        # a port, or a pin that the database names otherwise, is left to the check below
        set slash [string last / $pin]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$slash < 0 || $inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
            incr unmatched
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set names [concat [list [$inst getName]] [side_drivers [list [$inst getName]]]]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend names [[$other getInst] getName]
                }
            }
        }
        foreach name $names {
            if {[dict exists $original $name]} {
                [$block findInst $name] swapMaster [dict get $original $name]
                dict unset original $name
                incr undone
            }
        }
    }
    puts "recover: electrical check $round, [llength $pins] pins over a limit ($unmatched of them ports or not found),\
        $undone swaps taken back"
    if {$undone == 0} break
}

puts "recover: [dict size $original] cells on a slower threshold voltage"
report_cell_shares recover_swapped

# what the swaps did to the paths through cells that were not swapped: any setup end under the kept slack that met
# it before is taken back above, and any hold end that misses, or slew, capacitance or fanout limit that is broken,
# fails the stage
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

set hold_missed 0
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1 -format end -no_line_splits]
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} {
            if {[incr hold_missed] <= 20} {
                puts "recover: $scene hold miss: [string trim $line]"
            }
        }
    }
}

set electrical 0
foreach mode $modes_timed {
    set_mode $mode
    set broken [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    foreach count $broken {
        if {![string is integer -strict $count]} {
            error "recover: unreadable violation count '$count' in mode $mode"
        }
    }
    puts "recover: $mode slew, capacitance and fanout violations: [join $broken {, }]"
    incr electrical [tcl::mathop::+ {*}$broken]
}
set_mode func

puts "recover: $hold_missed hold ends miss, $electrical slew, capacitance or fanout violations"
if {$hold_missed > 0 || $electrical > 0} {
    error "recover: the swaps left $hold_missed hold misses and $electrical electrical violations"
}

write_db $results/recover.odb
write_def $results/recover.def
