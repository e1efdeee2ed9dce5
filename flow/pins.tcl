source flow/setup.tcl
read_db $results/taps.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc bits {name width} {
    lmap i [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63 64 65 66 67 68 69 70 71 72 73 74 75 76 77 78 79 80 81 82 83 84 85 86 87 88 89 90 91 92 93 94 95 96 97 98 99 100 101 102 103 104 105 106 107 108 109 110 111 112 113 114 115 116 117 118 119 120 121 122 123 124 125 126 127} 0 [expr {$width - 1}]] {
        string cat $name \[ $i \]
    }
}

# notch corner of the die and west end of the southern banks
set core [$block getCoreArea]
set die [$block getDieArea]
set margin [um [expr {[$core xMin] - [$die xMin]}]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [um $x]
        set notch_y [um $y]
    }
}
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set south_banks [um [$die xMax]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
        set south_banks [expr {min($south_banks, [um [$box xMin]])}]
    }
}

# spread a list of ports evenly along one edge, alternating two layers, each pin on a track of its layer
proc spread {ports layers edge from to} {
    global block dbu notch_x notch_y
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set i 0
    foreach port $ports {
        set layer [lindex $layers [expr {$i % 2}]]
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set width [expr {[$tech_layer getWidth] / double($dbu)}]
        set grid [$block findTrackGrid $tech_layer]
        set tracks [expr {$edge eq "notch_vertical" ? [$grid getGridY] : [$grid getGridX]}]
        set origin [expr {[lindex $tracks 0] / double($dbu)}]
        set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
        set along [expr {$from + ($i + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $edge {
            notch_vertical { place_pin -pin_name $port -layer $layer -location [list [expr {$notch_x - 0.144}] $along] -pin_size [list 0.288 $width] }
            notch_horizontal { place_pin -pin_name $port -layer $layer -location [list $along [expr {$notch_y - 0.144}]] -pin_size [list $width 0.288] }
            south { place_pin -pin_name $port -layer $layer -location [list $along 0.144] -pin_size [list $width 0.288] }
        }
        incr i
    }
}

# fill port on the notch's vertical edge, north to south
set fill [concat fill_valid fill_ready [bits fill_kind 2] [bits fill_addr 12] [bits fill_data 128]]
spread $fill {M4 M6} notch_vertical [expr {$die_top - 2.0}] [expr {$notch_y + 2.0}]

# result port on the notch's horizontal edge, west to east
set result [concat res_valid res_ready [bits res_site 8] [bits res_rhs 4] [bits res_data 128]]
spread $result {M5 M7} notch_horizontal [expr {$notch_x + 2.0}] [expr {$die_right - 2.0}]

# apb, test, clocks and resets on the south edge, west of the southern banks
# clk and the scan clocks sit at the east end, nearest the clock root in the middle of the L
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 12] [bits apb_pwdata 32] [bits apb_prdata 32] apb_pready apb_pslverr]
set test [concat [bits scan_in 24] [bits scan_out 24] test_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3 rst_n clk]
spread [concat $apb $test] {M5 M7} south [expr {$margin + 2.0}] [expr {$south_banks - 4.0}]

# pin order for the integration notes
set file [open $results/pin_order.txt w]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        if {$y < $margin} {
            lappend order [list south $x [format "south %s %s %.3f %.3f" $layer [$bterm getName] $x $y]]
        } elseif {abs($x - $notch_x) < $margin} {
            lappend order [list notch_vertical [expr {-$y}] [format "notch_vertical %s %s %.3f %.3f" $layer [$bterm getName] $x $y]]
        } else {
            lappend order [list notch_horizontal $x [format "notch_horizontal %s %s %.3f %.3f" $layer [$bterm getName] $x $y]]
        }
    }
}
foreach entry [lsort -index 0 [lsort -real -index 1 $order]] {
    puts $file [lindex $entry 2]
}
close $file

write_db $results/pins.odb
write_def $results/pins.def
