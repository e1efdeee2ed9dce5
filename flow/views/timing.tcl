set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $results/views
set flat $results/views_flat
file mkdir $views $flat

# libraries of one corner
# each session holds a single corner, because with several loaded the model of a fast corner gets the slow clock-to-output
# the kit's later view of the RVT simple cells at FF (250407) stays out, as it does in the flow and at sign-off
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# routed block
read_db $results/final/dslash_tile.odb
read_spef $results/final/dslash_tile.spef

# constraints without the drivers
# the timing model would count the driving cell of the clock port into every arc, so the mode's SDC is read without its set_driving_cell lines
set ::clock_tree_built 1
set source [open constraints/$mode.sdc]
set text [read $source]
close $source
set model_sdc $flat/${mode}_$corner.sdc
set sdc [open $model_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc $line
    }
}
close $sdc
read_sdc $model_sdc

# timing model
write_timing_model -library_name dslash_tile_${mode}_$corner -cell_name dslash_tile $views/dslash_tile_${mode}_$corner.lib

# flat timing at the ports
# each figure is what the model's arc must hold: setup and hold against the capturing register from an input at time 0, and the arrival at an output after the launching edge
# a set_max_delay from a port cannot stand in Liberty, so such a path is measured against its capturing clock like any other
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
}

# {port clock edge check transition} to the worst figure in ps, for every input
proc input_figures {clock_ports} {
    set figures {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach transition {rise fall} {
            foreach {side check} {max setup min hold} {
                foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
                    if {![$end is_check] && ![$end is_path_delay]} continue
                    if {[$end target_clk] eq "NULL"} continue
                    set data [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]
                    set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
                    set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                    if {$side eq "max"} {
                        set figure [expr {($data - $latency + [$end margin] - [$end check_crpr]) * 1e12}]
                    } else {
                        set figure [expr {($latency - $data + [$end margin] - [$end check_crpr]) * 1e12}]
                    }
                    set key [list $name [get_name [$end target_clk]] $edge $check $transition]
                    if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
                        dict set figures $key $figure
                    }
                }
            }
        }
    }
    return $figures
}

# inputs
set table [open $flat/${mode}_$corner.tsv w]
puts $table "port\tclock\tedge\tcheck\ttransition\tps"
set figures [input_figures $clock_ports]
dict for {key figure} $figures {
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f" {*}$key $figure]
}

# outputs
# every register of the block takes the rising edge, so an arrival counts from the rise of its launching clock
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
        set launch [lindex [$clock waveform] 0]
        foreach transition {rise fall} {
            foreach side {max min} {
                set worst {}
                foreach end [find_timing_paths -from $clock -${transition}_to $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
                    if {![$end is_output_delay]} continue
                    set figure [expr {[$end data_arrival_time] - $launch}]
                    if {$worst eq "" || ($side eq "max" ? $figure > $worst : $figure < $worst)} {
                        set worst $figure
                    }
                }
                if {$worst ne ""} {
                    puts $table [format "%s\t%s\trise\t%s\t%s\t%.3f" $name [get_name $clock] $side $transition [expr {$worst * 1e12}]]
                }
            }
        }
    }
}
close $table

# carry-to-sum arcs
# the model leaves out paths through the full adder's arc from its carry output to its sum output, so each setup or hold table of an input whose worst flat path takes that arc is raised by what the arc adds
set_disable_timing -from CON -to SN [get_lib_cells */FAx1_ASAP7_75t_*]
set raises {}
dict for {key figure} [input_figures $clock_ports] {
    set gap [expr {[dict get $figures $key] - $figure}]
    if {$gap > 0.005} {
        dict set raises $key $gap
        puts [format "views: the %s table of %s %s against %s raised by %.2f ps" [lindex $key 3] [lindex $key 0] [lindex $key 4] [lindex $key 1] $gap]
    }
}

# raised tables
set library $views/dslash_tile_${mode}_$corner.lib
set source [open $library]
set lines [split [read $source] \n]
close $source

# the writer's stamp of its own name and build is left out, as in the abstract
set lines [lsearch -all -inline -not -regexp $lines {^/\* generated-by: .*\*/$}]
set patched [list "/* mode $mode at $corner of the final layout, generated by flow/views/timing.tcl in make views, do not edit */"]
if {[dict size $raises]} {
    lappend patched "/* setup and hold of [dict size $raises] input arcs raised for the full adders' carry-to-sum arcs */"
}
set gap 0
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
        set related {}
        set kind {}
        set edge {}
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> kind edge
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} {
        set key [list $pin $related [expr {$edge eq "rising" ? "rise" : "fall"}] $kind $transition]
        set gap [expr {[dict exists $raises $key] ? [dict get $raises $key] : 0}]
        dict unset raises $key
    } elseif {$gap && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $gap}] }] ,]
        set line $head$numbers$tail
    }
    if {[string match {*);} $line]} {
        set gap 0
    }
    lappend patched $line
}
if {[dict size $raises]} {
    error "views: no table found for [dict keys $raises]"
}
set target [open $library w]
puts -nonewline $target [join $patched \n]
close $target
