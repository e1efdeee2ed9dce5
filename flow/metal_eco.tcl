set ::clock_tree_built 1
source flow/setup.tcl
set base $::env(ECO_BASE)
read_db $base/dslash_tile.odb
source flow/scenes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

# starting point
# every instance with its master and place, so that the stage can show that nothing placed has changed
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# routing settings of the release 1.1 route
# the incremental route follows every connection made from here on
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_point {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc combinational {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        incr outputs [$iterm isOutputSignal]
    }
    return [expr {$outputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# shared decode term
# the four registers are words 0 to 3, so every select needs apb_paddr[11:4] all low; the term is the net whose
# fan-in is those eight ports alone, whose loads also read other signals, and which is high when they are low
set upper_ports {}
for {set bit 4} {$bit <= 11} {incr bit} {
    lappend upper_ports "apb_paddr\[$bit\]"
}
set support {}
foreach port $upper_ports {
    dict set support [[$block findNet $port] getName] [list $port]
}
set changed 1
while {$changed} {
    set changed 0
    foreach net_name [dict keys $support] {
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![combinational $inst]} continue
            set output [output_net $inst]
            if {$output eq "NULL" || [dict exists $support [$output getName]]} continue
            set ports {}
            set pure 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set input_net [$input getNet]
                if {$input_net eq "NULL" || ![dict exists $support [$input_net getName]]} {
                    set pure 0
                    break
                }
                set ports [lsort -unique [concat $ports [dict get $support [$input_net getName]]]]
            }
            if {$pure} {
                dict set support [$output getName] $ports
                set changed 1
            }
        }
    }
}
set terms {}
dict for {net_name ports} $support {
    if {[llength $ports] != [llength $upper_ports]} continue
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [output_net [$iterm getInst]]
        if {$output eq "NULL" || ![dict exists $support [$output getName]]} {
            lappend terms $net
            break
        }
    }
}
if {[llength $terms] != 1} {
    error "metal eco: [llength $terms] nets end the decode of apb_paddr\[11:4\], where one was expected"
}
set term [lindex $terms 0]
set term_driver {}
foreach iterm [$term getITerms] {
    if {[$iterm isOutputSignal]} {
        set term_driver $iterm
    }
}
set_case_analysis 0 [get_ports {apb_paddr[11] apb_paddr[10] apb_paddr[9] apb_paddr[8] apb_paddr[7] apb_paddr[6] apb_paddr[5] apb_paddr[4]}]
set value [sta::pin_sim_logic_value [get_pins [[$term_driver getInst] getName]/[[$term_driver getMTerm] getName]]]
unset_case_analysis [get_ports {apb_paddr[11] apb_paddr[10] apb_paddr[9] apb_paddr[8] apb_paddr[7] apb_paddr[6] apb_paddr[5] apb_paddr[4]}]
if {$value ne "1"} {
    error "metal eco: the decode term [$term getName] reads $value with apb_paddr\[11:4\] low, where 1 was expected"
}
set term_loads [lmap iterm [$term getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
puts "metal eco: decode term [$term getName] from [[$term_driver getInst] getName] ([[[$term_driver getInst] getMaster] getName]), [llength $term_loads] loads"

# byte offset inputs
# release 1.1 reads neither bit, so each port has its pin and no load
foreach port {{apb_paddr[0]} {apb_paddr[1]}} {
    set loads [llength [[$block findNet $port] getITerms]]
    if {$loads != 0} {
        error "metal eco: $port already has $loads loads"
    }
}

# spares
# the finder reads the release 1.1 DEF, so a spare taken here is skipped in later queries
set taken {}
proc take_spare {kind point} {
    global base taken
    set text [exec python3 scripts/spares.py $base/dslash_tile.def --near {*}$point --kind $kind]
    foreach line [split $text \n] {
        if {[regexp {^near: (\S+) (\S+) at (\S+) (\S+), (\S+) um} $line -> name master x y distance]} {
            if {$name in $taken} continue
            lappend taken $name
            set inst [[ord::get_db_block] findInst $name]
            puts [format "metal eco: spare %s (%s) at %.3f %.3f um, %.1f um from %.2f %.2f" $name $master $x $y $distance {*}$point]
            return $inst
        }
    }
    error "metal eco: no free spare of kind $kind near $point"
}

# a spare's inputs leave its group's tie net, and the spare is freed for the change
proc free_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            $net setDoNotTouch 0
            $iterm disconnect
            dict set ::touched [$net getName] $net
        }
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::touched $name $net
    return $net
}

set touched {}
dict set touched [$term getName] $term

# aligned select
# the decode term is gated with the byte offset: select = term AND NOR(paddr[0], paddr[1]); the kit's spare mix has
# no AND2, so the multiplexer's AO22 serves with each input pair on the same two nets
set gate [take_spare mux_ao22 [centre [$term_driver getInst]]]
set nor [take_spare nor [centre $gate]]
set buffers {}
foreach port {{apb_paddr[0]} {apb_paddr[1]}} {
    lappend buffers [take_spare buf [port_point $port]]
}
foreach inst [concat $gate $nor $buffers] {
    free_spare $inst
}

set select [new_net eco_word_select]
set aligned [new_net eco_byte_aligned]
foreach iterm $term_loads {
    $iterm disconnect
    $iterm connect $select
}
[$gate findITerm A1] connect $aligned
[$gate findITerm B1] connect $aligned
[$gate findITerm A2] connect $term
[$gate findITerm B2] connect $term
[$gate findITerm Y] connect $select
foreach port {{apb_paddr[0]} {apb_paddr[1]}} buffer $buffers pin {A B} {
    set port_net [$block findNet $port]
    dict set touched [$port_net getName] $port_net
    set buffered [new_net eco_[string map {[ _ ] {}} $port]]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    [$nor findITerm $pin] connect $buffered
}
[$nor findITerm Y] connect $aligned

# version field
# each bit whose value changes moves from its tie cell's output to the other cell's output, and the unused net goes with it
set rtl [read [open rtl/apb_regs.sv]]
if {![regexp {VERSION = 8'h([0-9A-Fa-f]{2})} $rtl -> version]} {
    error "metal eco: no VERSION in rtl/apb_regs.sv"
}
set version [expr {"0x$version"}]
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_apb.u_version.g_bit\\\[$bit\\\].u_high"]
    set low [$block findInst "u_apb.u_version.g_bit\\\[$bit\\\].u_low"]
    set bit_net [$block findNet "u_apb.u_version.version\\\[$bit\\\]"]
    if {$high eq "NULL" || $low eq "NULL" || $bit_net eq "NULL"} {
        error "metal eco: version bit $bit lacks a tie cell or its net"
    }
    set high_net [[$high findITerm H] getNet]
    set low_net [[$low findITerm L] getNet]
    set from_high [expr {$high_net ne "NULL" && [$high_net getName] eq [$bit_net getName]}]
    set wanted [expr {($version >> $bit) & 1}]
    if {$from_high == $wanted} continue
    set other [expr {$wanted ? $high_net : $low_net}]
    foreach object [list $high $low $bit_net] {
        $object setDoNotTouch 0
    }
    dict set touched [$bit_net getName] $bit_net
    if {$other ne "NULL"} {
        $other setDoNotTouch 0
        dict set touched [$other getName] $other
    }
    [$high findITerm H] disconnect
    [$low findITerm L] disconnect
    if {$wanted} {
        [$high findITerm H] connect $bit_net
        set spare_cell $low
        set spare_pin L
    } else {
        [$low findITerm L] connect $bit_net
        set spare_cell $high
        set spare_pin H
    }
    if {$other ne "NULL"} {
        [$spare_cell findITerm $spare_pin] connect $other
    }
    foreach object [list $high $low $bit_net] {
        $object setDoNotTouch 1
    }
    puts "metal eco: version bit $bit now from its [expr {$wanted ? "high" : "low"}] tie cell"
}
puts [format "metal eco: version field 0x%02x" $version]

# spares and the logic they drive
foreach inst [concat $gate $nor $buffers] {
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [distance [centre $inst] [centre [$iterm getInst]]]
        }
    }
    puts [format "metal eco: %s (%s) at %.3f %.3f um drives %d pins, %.1f to %.1f um away" [$inst getName] \
        [[$inst getMaster] getName] {*}[centre $inst] [llength $loads] [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}

# spare tie nets stay kept
foreach name [dict keys $touched] {
    if {[string match spare_*_low $name]} {
        [dict get $touched $name] setDoNotTouch 1
    }
}
foreach inst [concat $gate $nor $buffers] {
    $inst setDoNotTouch 1
}

# routing of the changed nets alone
# fill stays, because no cell moves
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
global_connect

# nothing placed may differ from release 1.1
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        error "metal eco: $name is new"
    }
    if {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "metal eco: $name moved or changed"
    }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $start]} {
    error "metal eco: $moved cells changed and [expr {[llength [$block getInsts]] - [dict size $start]}] were added"
}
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
foreach scene {func_ss func_ff} {
    foreach delay {max min} {
        report_checks -from [get_ports {apb_paddr[0] apb_paddr[1]}] -path_delay $delay -scenes $scene -format full_clock_expanded -digits 1
        report_checks -through [get_nets eco_word_select] -path_delay $delay -scenes $scene -format end -group_path_count 10
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
