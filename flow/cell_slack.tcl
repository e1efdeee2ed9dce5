# slack of every cell of a layout, for the record of where the repair spent power
# CELL_SLACK_DB names the database, CELL_SLACK_SPEF its extracted parasitics and CELL_SLACK_OUT the table written:
# instance, cell, and the worst setup slack (ps) over the cell's output pins in each mode, which is the slack of the
# worst path through the cell, and the worst hold slack in func; a pin that no path reaches reads "none"
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(CELL_SLACK_DB)
source flow/scenes.tcl
read_spef $::env(CELL_SLACK_SPEF)

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lappend names [$inst getName]
}

proc worst_slack {pins property} {
    set worst none
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || abs($slack) > 1e20} continue
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set table [dict create]
foreach mode {func shift capture} {
    set_mode $mode
    foreach name $names {
        set pins [get_pins -quiet -of_objects [get_cells [string map {\\ \\\\ [ \\[ ] \\]} $name]] -filter "direction == output"]
        dict lappend table $name [worst_slack $pins slack_max]
        if {$mode eq "func"} {
            dict lappend table $name [worst_slack $pins slack_min]
        }
    }
}
set_mode func

set out [open $::env(CELL_SLACK_OUT) w]
puts $out "instance\tcell\tfunc_setup_ps\tfunc_hold_ps\tshift_setup_ps\tcapture_setup_ps"
foreach name $names {
    set master [[[$block findInst $name] getMaster] getName]
    puts $out [join [list $name $master {*}[lmap value [dict get $table $name] {
        expr {$value eq "none" ? "none" : [format %.1f $value]}
    }]] \t]
}
close $out
puts "cell-slack: [llength $names] cells written to $::env(CELL_SLACK_OUT)"
