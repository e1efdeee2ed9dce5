source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design dslash_tile
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# outline
# the L is sized for the scan netlist, because the flops are swapped for their scan twins right after this step
set utilization 0.53
# taps take one 0.108 um wide cell for every 25 um of row
set tap_share [expr {0.108 / 25.0}]
set l_area [expr {($cell_area + $scan_growth + $macro_area) / ($utilization - $tap_share)}]
set sized_height [expr {sqrt($l_area / (1.3 * (1.0 - 0.35 * 0.40)))}]
# heights snap to 2.16 um, a common multiple of the 0.27 um rows and the 0.048 um M4 tracks that the macro pins sit on
set sized_height [expr {round($sized_height / 2.16) * 2.16}]

# the outline is frozen at the release 1.1 netlist's size, and a smaller netlist keeps it
set height 207.36
set width [expr {round(1.3 * $height / 0.432) * 0.432}]
set notch_width [expr {round(0.35 * $width / 0.432) * 0.432}]
set notch_height [expr {round(0.40 * $height / 2.16) * 2.16}]
set margin 2.16

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $width}]
set y1 [expr {$margin + $height}]
set xn [expr {$x1 - $notch_width}]
set yn [expr {$y1 - $notch_height}]
set core [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
set die [list 0 0 [expr {$x1 + $margin}] 0 [expr {$x1 + $margin}] [expr {$yn + $margin}] \
    [expr {$xn + $margin}] [expr {$yn + $margin}] [expr {$xn + $margin}] [expr {$y1 + $margin}] 0 [expr {$y1 + $margin}]]

puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: the netlist alone would size the L core %.2f um high, and it is %.2f um" $sized_height $height]
puts [format "floorplan: L core %.2f x %.2f um, notch %.2f x %.2f um, area %.0f um2" \
    $width $height $notch_width $notch_height [expr {$width * $height - $notch_width * $notch_height}]]
puts "floorplan: die polygon [lmap v $die { format %.3f $v }]"

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# scan flops
if {[file exists flow/scan_replace.tcl]} {
    source flow/scan_replace.tcl
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
