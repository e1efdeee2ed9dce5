source flow/setup.tcl
read_db $results/pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]

# placement settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL*}

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# synchronizer links
# the timing-driven placement buffers nets as it goes, so the nets and inverters between stages are kept from it
# the stitch must connect scan inputs to those nets, which a dont_touch net refuses, so they are released around it
source flow/synchronizers.tcl
set synchronizers [synchronizer_chains]
proc hold_synchronizer_links {synchronizers held} {
    foreach chain $synchronizers {
        foreach stage [lrange $chain 0 end-1] next [lrange $chain 1 end] {
            foreach object [concat {*}[synchronizer_link $stage $next]] {
                $object setDoNotTouch $held
            }
        }
    }
}
hold_synchronizer_links $synchronizers 1

# first global placement
global_placement -timing_driven -density 0.6

# synchronizer stages
# each synchronizer's stages are moved beside its first stage and held FIRM from here on, so that the scan stitch keeps them in one run and the tree puts them on one leaf
foreach chain $synchronizers {
    place_synchronizer $chain
}

# scan chains
if {[file exists flow/scan_stitch.tcl]} {
    hold_synchronizer_links $synchronizers 0
    source flow/scan_stitch.tcl
    hold_synchronizer_links $synchronizers 1
    global_placement -incremental -timing_driven -density 0.6

    # this placement would pull the cells that the stitch put by the ports and on the test_mode tree toward their drivers, so the stitch holds them FIRM, and they are released here for legalization
    foreach inst $held_cells {
        $inst setPlacementStatus PLACED
    }

    # the clock multiplexers and test_mode inverters stay at their roots through that placement, but a root can fall on a tap cell, so the legalizer takes them too
    foreach inst [$block getInsts] {
        if {[string match scan_clock_mux_* [$inst getName]] || [string match test_mode_inverter_* [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# the stitch fixes its clock multiplexers at the roots, which can land on a synchronizer, so each one takes the nearest free span again
foreach chain $synchronizers {
    place_synchronizer $chain
}
check_synchronizers place

# the nets and inverters between stages stay kept from repair, so that no cell is ever inserted between two stages
hold_synchronizer_links $synchronizers 1

# version tie cells
# the unused cell of each version bit has no net and would stay where global placement dropped it, so it is put on its partner for a later metal-only change
for {set bit_index 0} {$bit_index < 8} {incr bit_index} {
    set pair {}
    foreach side {high low} {
        set inst [$block findInst "u_apb.u_version.g_bit\\\[$bit_index\\\].u_$side"]
        if {$inst eq "NULL"} {
            error "place: version bit $bit_index has no $side tie cell"
        }
        lappend pair $inst
        $inst setDoNotTouch 1
    }
    lassign $pair high low
    set high_net [[$high findITerm H] getNet]
    if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
        set used $high
        set unused $low
    } else {
        set used $low
        set unused $high
    }
    lassign [$used getLocation] x y
    $unused setLocation $x $y
    $unused setPlacementStatus PLACED
}

# test_mode and scan_en are under case analysis, which buffer_ports skips, so each gets a port buffer here unless the scan stitch already put one in front of the whole net
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { [$iterm getInst] getMaster }]
    if {[llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getName]]} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of added cells
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "place: $unconnected supply pins are on no net"
}

# timing at the slow corner
estimate_parasitics -placement
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "place: the constraints leave paths unchecked"
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
puts "place: [llength [$block getInsts]] instances"

write_db $results/place.odb
write_def $results/place.def
