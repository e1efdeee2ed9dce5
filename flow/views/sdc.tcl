set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set views $results/views
file mkdir $views

# libraries of the three sign-off corners
# a port budget counts from the register nearest the mean clock arrival at every corner loaded, so the constraints are read with all three
set lib_dir $platform/lib/NLDM
set corners {SS TT FF}
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# routed block
read_db $results/final/dslash_tile.odb
read_spef $results/final/dslash_tile.spef

# scenes
# the macros have a typical view only, which serves every corner
set modes {func shift capture}
set macro_libraries {fakeram_256x128 fakeram_256x64}
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        set libraries [concat [lmap library [get_libs *_${corner}_*] { get_name $library }] $macro_libraries]
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
}
# every scene exists before the first file is read, because a budget behind the tree is measured in all scenes of its mode
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}

# exceptions as atoms
# each exception is taken apart into one entry per object it names, so that a written exception that merges several of the project's can be traced to each of their reasons
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing set_clock_groups set_logic_zero set_logic_one}
namespace eval ::exception {}

proc ::exception::object_name {object} {
    if {![regexp {_p_(\w+)$} $object -> type]} {
        return $object
    }
    switch $type {
        Clock { return clock:[get_name $object] }
        LibertyCell { return cell:[get_name $object] }
        Port { return port:[get_full_name $object] }
        Pin { return pin:[get_full_name $object] }
        Instance { return instance:[get_full_name $object] }
        Net { return net:[get_full_name $object] }
    }
    error "exception: no name for an object of type $type"
}

proc ::exception::names {objects} {
    set names {}
    foreach object [concat {*}$objects] {
        lappend names [object_name $object]
    }
    return [lsort -unique $names]
}

proc ::exception::record {command args} {
    set flags {}
    set points [dict create -from * -through * -to *]
    set values {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$command eq "set_disable_timing" && $word in {-from -to}} {
            lappend flags $word [lindex $args [incr i]]
        } elseif {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
            dict set points $word [names [lindex $args [incr i]]]
        } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
            lappend flags $word
        } elseif {[string is double -strict $word]} {
            lappend values [format %g $word]
        } else {
            dict set points objects [names $word]
        }
    }
    set head [list $command [lsort $flags] $values]
    set combinations [list $head]
    dict for {point names} $points {
        set next {}
        foreach combination $combinations {
            foreach name $names {
                lappend next [concat $combination [list $point $name]]
            }
        }
        set combinations $next
    }
    return $combinations
}

foreach command $exception_commands {
    proc ::exception::$command {args} "::exception::record $command {*}\$args"
}

# the exceptions of a file, with the reason written above each
proc read_exceptions {path} {
    global exception_commands
    set source [open $path]
    set lines [split [read $source] \n]
    close $source
    set found {}
    set comment {}
    set after_blank 1
    foreach line $lines {
        set text [string trim $line]
        if {[string match #* $text]} {
            if {![llength $comment]} {
                set comment_after_blank $after_blank
            }
            lappend comment [string trim [string range $text 1 end]]
            continue
        }
        if {[lindex [split $text] 0] in $exception_commands} {
            # a group label above the reason is no part of it
            if {[llength $comment] > 1 && $comment_after_blank && [llength [split [lindex $comment 0]]] <= 5 && ![string match *.* [lindex $comment 0]]} {
                set comment [lrange $comment 1 end]
            }
            if {![llength $comment]} {
                error "$path: no reason is written above '$text'"
            }
            lappend found [list $text [join $comment "\n"]]
        }
        set comment {}
        set after_blank [expr {$text eq ""}]
    }
    return $found
}

# commands of a written file, with their continuation lines joined
proc read_commands {path} {
    set source [open $path]
    set text [read $source]
    close $source
    set commands {}
    set command {}
    foreach line [split $text \n] {
        lappend command $line
        if {[string index $line end] ne "\\"} {
            lappend commands $command
            set command {}
        }
    }
    return $commands
}

# written constraints of each mode
foreach mode $modes {
    set_mode $mode
    set reasons {}
    set covered {}
    foreach exception [read_exceptions constraints/$mode.sdc] {
        lassign $exception text reason
        foreach atom [namespace eval ::exception $text] {
            dict lappend reasons $atom $reason
            dict set covered $atom 0
        }
    }

    set written $results/views_flat/$mode.written.sdc
    file mkdir [file dirname $written]
    write_sdc -mode $mode -digits 4 $written

    # library-free cell names
    # write_sdc names the library of each driving cell and disabled cell, which ties the file to the corners loaded here, so the view names the cells alone, as the project's constraints do
    set view [open $views/dslash_tile_$mode.sdc w]
    puts $view "# mode $mode of constraints/$mode.sdc as read on the final layout, generated by flow/views/sdc.tcl in make views, do not edit"
    puts $view "# each exception carries the reason given above it in constraints/$mode.sdc"
    set kept {}
    foreach command [read_commands $written] {
        set lines [join $command \n]
        set text [join [lmap line $command { string trimright $line \\ }] " "]
        set first [lindex [split [string trim $text]] 0]
        # the writer's stamp of its own name and build is left out, as in the abstract
        if {[string match "# generated-by: *" $text]} continue
        if {$first eq "set_driving_cell"} {
            regsub { -library \S+} $lines "" lines
        }
        if {$first eq "set_disable_timing"} {
            regsub -all {get_lib_cells \{[^/{}]+/} $lines "get_lib_cells \{*/" lines
            if {$lines in $kept} continue
            lappend kept $lines
        }
        if {$first in $exception_commands} {
            set notes {}
            foreach atom [namespace eval ::exception $text] {
                if {![dict exists $reasons $atom]} {
                    error "sdc: $mode has '$atom' written, which no exception of constraints/$mode.sdc gives"
                }
                dict set covered $atom 1
                foreach reason [dict get $reasons $atom] {
                    if {$reason ni $notes} {
                        lappend notes $reason
                    }
                }
            }
            foreach note $notes {
                foreach line [split $note \n] {
                    puts $view "# $line"
                }
            }
        }
        puts $view $lines
    }
    close $view

    dict for {atom seen} $covered {
        if {!$seen} {
            error "sdc: the written constraints of $mode lose '$atom'"
        }
    }
    puts "sdc: $mode written with [dict size $reasons] exception entries, each with its reason"
}
