source flow/setup.tcl
read_db $results/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# taps and end caps
# rows are cut 1.08 um clear of the bank pins and 2.16 um above and below, which also drops the sliver under the top edge
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 2.16

# channel taps
# a row piece under 14 um beside a macro can come out of tapcell bare, so any piece without a tap gets one at its middle
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        lappend tapped [list $x $y]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach point $tapped {
        lassign $point x y
        if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
            set found 1
            break
        }
    }
    if {$found} continue
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
    set tap [odb::dbInst_create $block $tap_master CHANNEL_TAP_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
}
puts "taps: $added channel row pieces had no tap and got one"

write_db $results/taps.odb
write_def $results/taps.def
