source flow/setup.tcl
read_db $results/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group content
# the kit has no two-input multiplexer, so each group holds an AO22x1 with an INVx1 for the select
set mix {
    inv0 INVx2 inv1 INVx2 buf0 BUFx2 buf1 BUFx2
    nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
    aoi21 AOI21x1 aoi22 AOI22x1 oai21 OAI21x1 oai22 OAI22x1
    mux_ao22 AO22x1 mux_inv INVx1 flop DFFHQNx1
    tie_low TIELOx1 tie_high TIEHIx1
}

# rule
set cell_area_per_group 150.0
set register_distance 30.0
set tile 20.0

# cell area by tile
# each tile keeps its cell area and the area-weighted sum of cell centres, taps and macros aside
set tiles {}
set registers {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
    if {![dict exists $tiles $key]} {
        dict set tiles $key {0.0 0.0 0.0}
    }
    lassign [dict get $tiles $key] sum sum_x sum_y
    dict set tiles $key [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
    if {[$master isSequential]} {
        lappend registers [list $x $y]
    }
}

# groups by density
# the tiles are walked row by row in alternate directions and the area carries over, so a group falls at the
# cell centroid of the tile in which another share of cell area is complete
set columns [lsort -integer -unique [lmap key [dict keys $tiles] { lindex $key 0 }]]
set rows [lsort -integer -unique [lmap key [dict keys $tiles] { lindex $key 1 }]]
set centres {}
set carried 0.0
set reverse 0
foreach row [lsort -integer $rows] {
    foreach column [expr {$reverse ? [lreverse $columns] : $columns}] {
        set key [list $column $row]
        if {![dict exists $tiles $key]} continue
        lassign [dict get $tiles $key] sum sum_x sum_y
        set carried [expr {$carried + $sum}]
        while {$carried >= $cell_area_per_group} {
            lappend centres [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
            set carried [expr {$carried - $cell_area_per_group}]
        }
    }
    set reverse [expr {!$reverse}]
}
set density_groups [llength $centres]

# distance of a point to the nearest group centre, Manhattan, in um
proc nearest_group {centres x y} {
    set nearest Inf
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    return $nearest
}

# groups for distant registers
# the register farthest from every group gets a group of its own until none lies beyond the distance
while {1} {
    set farthest {}
    set worst 0.0
    foreach register $registers {
        set distance [nearest_group $centres {*}$register]
        if {$distance > $worst} {
            set worst $distance
            set farthest $register
        }
    }
    if {$worst <= $register_distance} break
    lappend centres $farthest
}
puts [format "spares: %d groups by a cell area of %.0f um2, %d more for registers beyond %.0f um, worst register %.1f um from a group" \
    $density_groups $cell_area [expr {[llength $centres] - $density_groups}] $register_distance $worst]

# cells of every group
# the cells start in a block of rows 2.4 um wide at the centre, the tie cells first in the middle row, and the
# legalizer then moves each to the nearest free sites
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set block_width [expr {round(2.4 * $dbu)}]
set order [concat {tie_low tie_high} [lsearch -all -inline -not -glob [dict keys $mix] tie_*]]
set spare_cells {}
set spare_nets {}
set spare_area 0.0
set group 0
foreach centre $centres {
    set low [odb::dbNet_create $block spare_${group}_low]
    lappend spare_nets $low
    foreach kind $order {
        set master [$db findMaster [dict get $mix $kind]_ASAP7_75t_R]
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        if {$kind eq "tie_low"} {
            [$inst findITerm L] connect $low
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                [$inst findITerm [$mterm getName]] connect $low
            }
        }
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend spare_cells $inst
    }
    incr group
}

proc seat_group {group centre_x centre_y} {
    global block dbu order row_height block_width
    set lines {1 0 2 3 4}
    set line 0
    set offset 0
    foreach kind $order {
        set inst [$block findInst spare_${group}_$kind]
        set width [[$inst getMaster] getWidth]
        if {$offset > 0 && $offset + $width > $block_width} {
            incr line
            set offset 0
        }
        $inst setLocation [expr {round($centre_x * $dbu) - $block_width / 2 + $offset}] \
            [expr {round($centre_y * $dbu) + ([lindex $lines $line] - 1) * $row_height}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
    }
}

# spread of a group's cells about their mean, largest and for the tie cells, in um
# measured on the cells' origins, as the final check reads them from the DEF
proc group_spread {group} {
    global block dbu order
    set points {}
    foreach kind $order {
        lassign [[$block findInst spare_${group}_$kind] getLocation] x y
        dict set points $kind [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set xs [lmap point [dict values $points] { lindex $point 0 }]
    set ys [lmap point [dict values $points] { lindex $point 1 }]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set widest 0.0
    set farthest_tie 0.0
    dict for {kind point} $points {
        set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
        set widest [expr {max($widest, $distance)}]
        if {[string match tie_* $kind]} {
            set farthest_tie [expr {max($farthest_tie, $distance)}]
        }
    }
    return [list $widest $farthest_tie]
}

# legalization
# every other cell is locked, so only the spares move
proc legalize_spares {} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    detailed_placement
    foreach item $locked {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
}

for {set group 0} {$group < [llength $centres]} {incr group} {
    seat_group $group {*}[lindex $centres $group]
}
legalize_spares

# a group that lands among full rows spreads out, so it is seated again a few um aside, the nearest offset first
set offsets {{2.2 0} {-2.2 0} {0 1.3} {0 -1.3} {2.2 1.3} {-2.2 1.3} {2.2 -1.3} {-2.2 -1.3} {4.4 0} {-4.4 0} {0 2.6} {0 -2.6}}
for {set group 0} {$group < [llength $centres]} {incr group} {
    set tries $offsets
    while {[lindex [group_spread $group] 0] > 5.0 && [llength $tries] > 0} {
        set tries [lassign $tries offset]
        lassign [lindex $centres $group] centre_x centre_y
        seat_group $group [expr {$centre_x + [lindex $offset 0]}] [expr {$centre_y + [lindex $offset 1]}]
        legalize_spares
        puts [format "spares: group %d seated again %.1f um, %.1f um aside, spread %.1f um" $group {*}$offset [lindex [group_spread $group] 0]]
    }
}
check_placement -verbose

# group spread
set widest 0.0
set farthest_tie 0.0
for {set group 0} {$group < [llength $centres]} {incr group} {
    lassign [group_spread $group] spread tie_spread
    set widest [expr {max($widest, $spread)}]
    set farthest_tie [expr {max($farthest_tie, $tie_spread)}]
}
puts [format "spares: farthest cell %.1f um and farthest tie cell %.1f um from its group's mean" $widest $farthest_tie]
if {$widest > 5.0} {
    error "spares: a group is spread over more than 5 um from its mean"
}

# kept from repair
# a dont_touch cell or net takes no new connection, so a later fix must lift it first. the cells are FIRM as
# well, since the legalization of the tree's and the repairs' buffers would otherwise spread a group
set_dont_touch [concat $spare_cells $spare_nets]
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
}

# supplies of the spares
global_connect
set unconnected 0
foreach inst $spare_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "spares: $unconnected supply pins are on no net"
}

set function_instances 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        incr function_instances
    }
}
puts [format "spares: %d groups of %d cells, %d cells and %.1f um2 in all, beside %d placed instances and %.1f um2 of cells of the function" \
    [llength $centres] [llength $order] [llength $spare_cells] $spare_area $function_instances $cell_area]

write_db $results/spares.odb
write_def $results/spares.def
