set results $::env(FLOW_RESULTS)
set views $results/views
file mkdir $views $results/views_flat

read_db $results/final/dslash_tile.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pins and supply straps
# the abstract writer gives the pins as placed and the M9 straps as VDD and VSS pins, but it obstructs the whole bounding box, notch included
set abstract $results/views_flat/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set source [open $abstract]
set text [read $source]
close $source

# the writer stamps its own name and build into the file, which would tie the committed view to one tool version
regsub -all -line {^# generated-by: .*\n} $text "" text
set obstruction_start [string first "\n  OBS\n" $text]
set macro_end [string first "\nEND dslash_tile" $text]
if {$obstruction_start < 0 || $macro_end < 0} {
    error "lef: the abstract has no obstruction section to replace"
}
set obstruction_layers [regexp -all -inline {LAYER (\S+) ;} [string range $text $obstruction_start $macro_end]]
set obstruction_layers [lmap {line name} $obstruction_layers { set name }]

# keep-outs around the pins
# each signal pin is cleared by its layer's spacing, so that a wire onto it keeps clear of the obstruction, and the supply straps are cleared exactly for the bumps above
set holes {}
foreach bterm [$block getBTerms] {
    set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set margin [expr {$signal ? [$layer getSpacing] : 0}]
            dict lappend holes [$layer getName] [list \
                [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}

# outline
set outline [[$block getDieAreaPolygon] getPoints]

# the outline less the holes, as rectangles in columns
proc obstruction_rectangles {outline holes} {
    set xs {}
    foreach point $outline {
        lappend xs [lindex $point 0]
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    foreach hole $holes {
        lappend xs [expr {max($left, min($right, [lindex $hole 0]))}] [expr {max($left, min($right, [lindex $hole 2]))}]
    }
    set xs [lsort -integer -unique $xs]
    set count [llength $outline]
    set columns {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set middle [expr {($x0 + $x1) / 2.0}]
        set crossings {}
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $outline $i] ax ay
            lassign [lindex $outline [expr {($i + 1) % $count}]] bx by
            if {$ay == $by && $middle > min($ax, $bx) && $middle < max($ax, $bx)} {
                lappend crossings $ay
            }
        }
        set spans {}
        foreach {y0 y1} [lsort -integer $crossings] {
            set cuts {}
            foreach hole $holes {
                lassign $hole hx0 hy0 hx1 hy1
                if {$hx0 < $x1 && $hx1 > $x0 && $hy0 < $y1 && $hy1 > $y0} {
                    lappend cuts [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
                }
            }
            set low $y0
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut cut0 cut1
                if {$cut0 > $low} {
                    lappend spans [list $low $cut0]
                }
                set low [expr {max($low, $cut1)}]
            }
            if {$low < $y1} {
                lappend spans [list $low $y1]
            }
        }
        lappend columns [list $x0 $x1 $spans]
    }

    # neighbouring columns with the same spans become one rectangle
    set rectangles {}
    set open {}
    foreach column $columns {
        lassign $column x0 x1 spans
        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $x0
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rectangles [list $start [lindex $span 0] $previous_x1 [lindex $span 1]]
            }
        }
        set open $next
        set previous_x1 $x1
    }
    dict for {span start} $open {
        lappend rectangles [list $start [lindex $span 0] $previous_x1 [lindex $span 1]]
    }
    return $rectangles
}

# obstructions
# Pad is left open over the whole tile, because the chip's bumps land on the M9 straps from there
set obstructions "  OBS\n"
foreach name $obstruction_layers {
    if {$name eq "Pad"} continue
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    append obstructions "    LAYER $name ;\n"
    foreach rectangle [obstruction_rectangles $outline $layer_holes] {
        append obstructions "      RECT [join [lmap value $rectangle { format %.3f [expr {double($value) / $dbu}] }]] ;\n"
    }
}
append obstructions "  END"

set lef [open $views/dslash_tile.lef w]
puts $lef "# abstract of the final layout, generated by flow/views/lef.tcl in make views, do not edit"
puts -nonewline $lef [string range $text 0 $obstruction_start]
puts -nonewline $lef $obstructions
puts -nonewline $lef [string range $text $macro_end end]
close $lef
