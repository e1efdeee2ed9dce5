source flow/setup.tcl
read_db $results/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set margin [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set xn [expr {$x / double($dbu) - $margin}]
        set yn [expr {$y / double($dbu) - $margin}]
    }
}
puts [format "macros: core %.3f %.3f %.3f %.3f, notch corner %.3f %.3f" $x0 $y0 $x1 $y1 $xn $yn]

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

proc snap {value pitch} {
    expr {round(ceil($value / $pitch - 1e-6)) * $pitch}
}

set banks [macros_of $block fakeram_256x128]
set links [macros_of $block fakeram_256x64]
set bank_width 16.72
set bank_height 84.0
set channel 14.0

# the abstracts block M1 to M4 over the whole macro and put supply pins 48 nm from the edge, so backs stand apart by the M4 wide-metal spacing
set back_gap 0.072

# bank rows
# each row is three face-to-face pairs: the west bank is mirrored so that its pins face the channel, and the pairs stand back to back
set offsets {}
set x 0.0
foreach pair {0 1 2} {
    lappend offsets $x MY
    set x [snap [expr {$x + $bank_width + $channel}] 0.054]
    lappend offsets $x R0
    set x [snap [expr {$x + $bank_width + $back_gap}] 0.054]
}
set row_width [expr {[lindex $offsets end-1] + $bank_width}]

proc place_bank_row {names x y} {
    global offsets
    foreach name $names {offset orient} $offsets {
        place_macro -macro_name $name -location [list [expr {$x + $offset}] $y] -orientation $orient
    }
}

set north_y [expr {floor(($y1 - $bank_height) / 2.16) * 2.16}]
place_bank_row [lrange $banks 0 5] $x0 $north_y
set south_x [expr {floor(($x1 - $row_width) / 0.054) * 0.054}]
place_bank_row [lrange $banks 6 11] $south_x $y0

# link buffers
# the pair stands back to back near the middle of the logic left free by the bank rows, pins facing the lanes on both sides
set link_width 16.72
set link_height 42.0
set south_top [expr {$y0 + $bank_height}]
set north_right [expr {$x0 + $row_width}]
set parts [list \
    [list $x0 $y0 $x1 $yn 1] \
    [list $x0 $yn $xn $y1 1] \
    [list $x0 $north_y $north_right $y1 -1] \
    [list $south_x $y0 $x1 $south_top -1]]
set area 0.0
set moment_x 0.0
set moment_y 0.0
foreach part $parts {
    lassign $part ax ay bx by sign
    set a [expr {$sign * ($bx - $ax) * ($by - $ay)}]
    set area [expr {$area + $a}]
    set moment_x [expr {$moment_x + $a * ($ax + $bx) / 2}]
    set moment_y [expr {$moment_y + $a * ($ay + $by) / 2}]
}
set centre_x [expr {$moment_x / $area}]
set centre_y [expr {$moment_y / $area}]
puts [format "macros: centre of the free logic area %.2f %.2f" $centre_x $centre_y]

set left [expr {$centre_x - $link_width}]
set right [expr {$centre_x + $link_width}]
set bottom [expr {$centre_y - $link_height / 2}]
set top [expr {$centre_y + $link_height / 2}]
if {$right > $south_x - $channel && $bottom < $south_top + $channel} {
    set shift_up [expr {$south_top + $channel - $bottom}]
    set shift_left [expr {$right - ($south_x - $channel)}]
    if {$shift_up < $shift_left} {
        set bottom [expr {$bottom + $shift_up}]
    } else {
        set left [expr {$left - $shift_left}]
    }
}
if {$left < $north_right + $channel && $bottom + $link_height > $north_y - $channel} {
    set bottom [expr {$north_y - $channel - $link_height}]
}
set link_y [expr {floor($bottom / 2.16) * 2.16}]
set link_x [snap $left 0.054]
place_macro -macro_name [lindex $links 0] -location [list $link_x $link_y] -orientation R0
place_macro -macro_name [lindex $links 1] -location [list [snap [expr {$link_x + $link_width + $back_gap}] 0.054] $link_y] -orientation MY

# fixed from here on
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        puts [format "macros: %-16s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}

write_db $results/macros.odb
write_def $results/macros.def
