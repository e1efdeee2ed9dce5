# stages of every synchronizer, first stage first
# each chain follows QN of a stage, through inverters and buffers alone, to the D pin of the next stage of the same module
proc synchronizer_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach cell [get_cells {*.first_stage*}] {
        set stage [$block findInst [get_full_name $cell]]
        if {[$stage findITerm QN] eq "NULL" || [$stage findITerm D] eq "NULL"} continue
        set module [string range [$stage getName] 0 [string last . [$stage getName]]]
        set chain [list $stage]
        while {1} {
            set next {}
            set nets [list [[$stage findITerm QN] getNet]]
            for {set depth 0} {$depth < 8 && $next eq "" && [llength $nets]} {incr depth} {
                set following {}
                foreach net $nets {
                    foreach iterm [$net getITerms] {
                        set load [$iterm getInst]
                        set pin [[$iterm getMTerm] getName]
                        if {$pin eq "D" && [string first $module [$load getName]] == 0} {
                            set next $load
                        } elseif {$pin eq "A" && [regexp {^(INV|BUF|HB)} [[$load getMaster] getName]]} {
                            lappend following [[$load findITerm Y] getNet]
                        }
                    }
                }
                set nets $following
            }
            if {$next eq "" || $next in $chain} break
            lappend chain $next
            set stage $next
        }
        if {[llength $chain] < 2} {
            error "synchronizers: [[lindex $chain 0] getName] drives no second stage"
        }
        lappend chains $chain
    }
    if {[llength $chains] == 0} {
        error "synchronizers: no first stage found"
    }
    return $chains
}

# nets and cells between two stages: the QN net, and the inverter with its output net where synthesis put one
proc synchronizer_link {stage next} {
    set net [[$stage findITerm QN] getNet]
    if {[$net getName] eq [[[$next findITerm D] getNet] getName]} {
        return [list [list $net] {}]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {[$output getName] eq [[[$next findITerm D] getNet] getName]} {
                return [list [list $net $output] [list $inst]]
            }
        }
    }
    error "synchronizers: a cell other than one inverter lies between [$stage getName] and [$next getName]"
}

# stages side by side in one row, from the free span nearest to the first stage
# the span must clear every fixed, locked or firm cell and every placement blockage, so the stages can be held FIRM through legalization
proc place_synchronizer {chain} {
    set block [ord::get_db_block]
    set width 0
    foreach stage $chain {
        incr width [[$stage getMaster] getWidth]
    }
    lassign [[lindex $chain 0] getLocation] x0 y0
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs([$box yMin] - $y0)}]
        if {$distance <= 5 * ([$box yMax] - [$box yMin]) && [$box dx] >= $width} {
            lappend rows [list $row $distance]
        }
    }
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER} || $inst in $chain} continue
        set other [$inst getBBox]
        lappend obstacles [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }
    foreach blockage [$block getBlockages] {
        set other [$blockage getBBox]
        lappend obstacles [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }
    set best {}
    foreach entry $rows {
        lassign $entry row distance
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set taken {}
        foreach other $obstacles {
            lassign $other left bottom right top
            if {$top > [$box yMin] && $bottom < [$box yMax]} {
                lappend taken [list $left $right]
            }
        }
        set start [expr {[$box xMin] + max(0, min($x0 - [$box xMin], [$box dx] - $width)) / $site * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            set free 1
            foreach span $taken {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set cost [expr {abs($x - $x0) + $distance}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "synchronizers: no free span near [[lindex $chain 0] getName]"
    }
    lassign $best cost row x
    foreach stage $chain {
        $stage setOrient [$row getOrient]
        $stage setLocation $x [[$row getBBox] yMin]
        $stage setPlacementStatus FIRM
        incr x [[$stage getMaster] getWidth]
    }
}

# clock net and place of every stage, with an error where a synchronizer is split across clock nets, its stages no longer abut, or a cell other than the inverter lies between two stages
proc check_synchronizers {stage_name} {
    foreach chain [synchronizer_chains] {
        set nets [lsort -unique [lmap stage $chain { [[$stage findITerm CLK] getNet] getName }]]
        lassign [[lindex $chain 0] getLocation] x y
        puts "$stage_name: synchronizer [join [lmap stage $chain { $stage getName }] { }] on $nets at ($x, $y)"
        if {[llength $nets] != 1} {
            error "$stage_name: the stages of [[lindex $chain 0] getName] are on clock nets $nets"
        }
        foreach stage [lrange $chain 0 end-1] next [lrange $chain 1 end] {
            if {[$next getLocation] ne [list [expr {[lindex [$stage getLocation] 0] + [[$stage getMaster] getWidth]}] $y]} {
                error "$stage_name: [$next getName] does not abut [$stage getName]"
            }
            synchronizer_link $stage $next
        }
    }
}
