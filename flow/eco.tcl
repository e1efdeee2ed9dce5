set ::clock_tree_built 1
source flow/setup.tcl
read_db $results/route.odb
source flow/scenes.tcl

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# hold ends that miss in any scene, by pin name
proc hold_misses {} {
    set ends {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        with_output_to_variable text [list report_checks -path_delay min -scenes $scene -slack_max 0 \
            -group_path_count 10000 -endpoint_path_count 1 -format end -no_line_splits]
        foreach line [split $text \n] {
            if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
                dict set ends $name 1
            }
        }
    }
    return [dict keys $ends]
}

# timing of the routed design
extract_parasitics -ext_model_file $rules
write_spef $results/eco_start.spef
read_spef $results/eco_start.spef
report_worst_slack -max
report_worst_slack -min
puts "eco: [llength [hold_misses]] hold ends miss before the change"

# starting point
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# sizing and hold repair
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_hold 5

# hold ends that repair leaves
# each such end gets a delay cell of its own, at most three deep, since repair_timing gives up on a few ends in every round
for {set round 1} {$round <= 3} {incr round} {
    set misses [hold_misses]
    puts "eco: round $round, [llength $misses] hold ends miss"
    if {[llength $misses] == 0} break
    foreach name $misses {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        if {[[$block findInst [get_full_name [get_cells -of_objects $pin]]] isDoNotTouch]
            || [[$block findNet [get_full_name [get_nets -of_objects $pin]]] isDoNotTouch]} {
            puts "eco: $name is kept from repair and keeps its miss"
            continue
        }
        insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin \
            -buffer_name hold_eco -net_name hold_eco
    }
}

# legalize the changed cells alone
# every cell that kept its master is locked while the new and resized ones find rows
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# new wires for the nets of changed and moved cells
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells added or resized, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $results/eco.odb
write_def $results/eco.def

# timing on extracted wires
extract_parasitics -ext_model_file $rules
write_spef $results/eco.spef
read_spef $results/eco.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
}
puts "eco: [llength [hold_misses]] hold ends miss after the change"
report_cell_shares eco
