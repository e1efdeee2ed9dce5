set db [ord::get_db]
set block [ord::get_db_block]
set group_count 4
set chains_per_group 6
set test_mode [[$block findBTerm test_mode] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_stitch_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

proc scan_stitch_is_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc scan_stitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch_hilbert {x y order} {
  set side [expr {1 << $order}]
  set d 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

foreach port [$block getBTerms] {
  if {[string match scan_clk* [$port getName]] && [$port getNet] ne "NULL"
      && [llength [[$port getNet] getITerms]] > 0} {
    error "scan_stitch: [$port getName] already drives cells; the design is stitched"
  }
}

# clock network from each root port
set scan_flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}

set roots {}
foreach flop $scan_flops {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    lassign [scan_stitch_driver $net] kind object
    if {$kind eq "port"} {
      dict set roots [$object getName] $net
      break
    }
    if {$kind eq "none"} {
      error "scan_stitch: clock of [$flop getName] has no driver on [$net getName]"
    }
    set driver [$object getInst]
    set driver_master [[$driver getMaster] getName]
    if {[string match ICG* $driver_master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[scan_stitch_is_buffer $driver_master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_stitch: clock of [$flop getName] passes [$driver getName] ($driver_master)"
    }
  }
}
puts "scan_stitch: clock roots [dict keys $roots]"

set leaf_clock_pin [dict create]
set node_parent [dict create]
set node_depth [dict create]
set node_output [dict create]
set root_of [dict create]
foreach root [dict keys $roots] {
  set pending [list [list [dict get $roots $root] {} 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net parent depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "CLK"} {
        dict set leaf_clock_pin [$inst getName] $iterm
      } elseif {[$master isBlock]} {
        dict set leaf_clock_pin [$inst getName] $iterm
      } elseif {([string match ICG* $master_name] && $pin eq "CLK")
                || ([scan_stitch_is_buffer $master_name] && $pin eq "A")} {
        set output [$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]]
        dict set node_parent [$inst getName] $parent
        dict set node_depth [$inst getName] $depth
        dict set node_output [$inst getName] $output
        lappend pending [list [$output getNet] [$inst getName] [expr {$depth + 1}]]
      } else {
        error "scan_stitch: clock $root reaches $pin of [$inst getName] ($master_name)"
      }
      dict set root_of [$inst getName] $root
    }
  }
}
foreach flop $scan_flops {
  if {![dict exists $leaf_clock_pin [$flop getName]]} {
    error "scan_stitch: [$flop getName] is on no clock root"
  }
}

# synchronizer pairs
proc scan_stitch_single_flop_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set inst [[lindex $loads 0] getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    return $inst
  }
  if {[scan_stitch_is_buffer $master_name]} {
    return [scan_stitch_single_flop_load [[$inst findITerm Y] getNet]]
  }
  return {}
}

proc scan_stitch_foreign_source {net own_root} {
  upvar root_of root_of roots roots
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 400} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign [scan_stitch_driver $net] kind object
    if {$kind eq "port"} {
      if {![regexp {^(test_mode|scan_)} [$object getName]] && ![dict exists $roots [$object getName]]} {
        return 1
      }
      continue
    }
    if {$kind eq "none"} {
      continue
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] || [$master isBlock]} {
      if {![dict exists $root_of [$inst getName]] || [dict get $root_of [$inst getName]] ne $own_root} {
        return 1
      }
      continue
    }
    if {[string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

set second_stage_of [dict create]
foreach flop $scan_flops {
  set name [$flop getName]
  set next [scan_stitch_single_flop_load [[$flop findITerm QN] getNet]]
  if {$next eq "" || [dict get $root_of [$next getName]] ne [dict get $root_of $name]} {
    continue
  }
  if {[scan_stitch_foreign_source [[$flop findITerm D] getNet] [dict get $root_of $name]]} {
    dict set second_stage_of $name [$next getName]
  }
}
puts "scan_stitch: [dict size $second_stage_of] synchronizer first stages kept ahead of their second stage"

# the synchronizers that the placement holds side by side keep all their stages in one run, the third stage of a reset synchronizer included, so that no net between two stages carries a scan link to another register
if {[info exists synchronizers]} {
  foreach chain $synchronizers {
    foreach stage [lrange $chain 0 end-1] next [lrange $chain 1 end] {
      dict set second_stage_of [$stage getName] [$next getName]
    }
  }
}

# units in space-filling order, with each synchronizer run kept whole
set core [$block getCoreArea]
set order 10
set scale [expr {((1 << $order) - 1.0) / max([$core dx], [$core dy])}]
set has_first_stage [dict create]
dict for {first second} $second_stage_of {
  dict set has_first_stage $second 1
}
set in_unit [dict create]
set units {}
foreach pass {starts rest} {
  foreach inst [concat $scan_flops $macros] {
    set name [$inst getName]
    if {[dict exists $in_unit $name] || ($pass eq "starts" && [dict exists $has_first_stage $name])} {
      continue
    }
    set members [list $name]
    dict set in_unit $name 1
    while {[dict exists $second_stage_of [lindex $members end]]} {
      set next [dict get $second_stage_of [lindex $members end]]
      if {[dict exists $in_unit $next]} {
        break
      }
      lappend members $next
      dict set in_unit $next 1
    }
    lassign [scan_stitch_center $inst] x y
    set key [scan_stitch_hilbert [expr {int(($x - [$core xMin]) * $scale)}] \
               [expr {int(($y - [$core yMin]) * $scale)}] $order]
    lappend units [list $key $name $members]
  }
}
set units [lsort -integer -index 0 [lsort -index 1 $units]]

# clock gates above each leaf
set gates_above [dict create]
dict for {name iterm} $leaf_clock_pin {
  set gates {}
  lassign [scan_stitch_driver [$iterm getNet]] kind driver
  set node [expr {$kind eq "pin" ? [[$driver getInst] getName] : ""}]
  while {$node ne ""} {
    if {[string match ICG* [[[$block findInst $node] getMaster] getName]]} {
      lappend gates $node
    }
    set node [dict get $node_parent $node]
  }
  dict set gates_above $name $gates
}

# group cuts, balanced over registers, gate copies and macros
set gate_copies [lrepeat $group_count 0]
for {set round 0} {$round < 20} {incr round} {
  set total [expr {[llength $scan_flops] + [llength $macros] + [tcl::mathop::+ {*}$gate_copies]}]
  set group_of [dict create]
  set group 0
  set filled 0
  set quota [expr {$total / double($group_count) - [lindex $gate_copies 0]}]
  foreach unit $units {
    set weight [llength [lindex $unit 2]]
    if {$group < $group_count - 1 && $filled + $weight / 2.0 > $quota} {
      incr group
      set filled 0
      set quota [expr {$total / double($group_count) - [lindex $gate_copies $group]}]
    }
    foreach member [lindex $unit 2] {
      dict set group_of $member $group
    }
    incr filled $weight
  }

  set gate_groups [dict create]
  dict for {name gates} $gates_above {
    foreach gate $gates {
      dict set gate_groups $gate [dict get $group_of $name] 1
    }
  }
  set copies [lrepeat $group_count 0]
  dict for {gate groups} $gate_groups {
    foreach group [dict keys $groups] {
      lset copies $group [expr {[lindex $copies $group] + 1}]
    }
  }
  if {$copies eq $gate_copies} {
    break
  }
  set gate_copies $copies
}

# split clock gates and buffers whose leaves fall in several groups
proc scan_stitch_sink_group {iterm} {
  upvar group_of group_of node_group node_group
  set name [[$iterm getInst] getName]
  if {[dict exists $group_of $name]} {
    return [dict get $group_of $name]
  }
  return [dict get $node_group $name]
}

set node_group [dict create]
set nodes_by_depth [lsort -integer -decreasing -stride 2 -index 1 $node_depth]
foreach {node depth} $nodes_by_depth {
  set inst [$block findInst $node]
  set output [dict get $node_output $node]
  set sinks_by_group [dict create]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend sinks_by_group [scan_stitch_sink_group $iterm] $iterm
    }
  }
  set keep [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {group sinks} $sinks_by_group {llength $sinks}]] 0]
  dict set node_group $node $keep
  dict for {group sinks} $sinks_by_group {
    if {$group == $keep} {
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] ${node}_group_$group]
    set clone_net [odb::dbNet_create $block ${node}_clock_group_$group]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        [$clone findITerm $pin] connect $clone_net
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    set x_sum 0
    set y_sum 0
    foreach sink $sinks {
      $sink connect $clone_net
      lassign [scan_stitch_center [$sink getInst]] x y
      incr x_sum $x
      incr y_sum $y
    }
    $clone setLocation [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
    $clone setPlacementStatus PLACED
    dict set node_group ${node}_group_$group $group
    dict set root_of ${node}_group_$group [dict get $root_of $node]
  }
}

proc scan_stitch_fix_at {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}] [$box yMin]
      $inst setPlacementStatus FIRM
      return [expr {[[$inst getMaster] getWidth] + $site_width}]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [[$inst getMaster] getWidth]
}

# test clock multiplexers, fixed at each root so that the placer cannot pull them to the clock ports
# the kit has no mux or clock mux cell, so AO22 selects with test_mode and its inverse; its clock arcs
# are positive unate, and case analysis on test_mode leaves exactly one of them in each mode
set mux_master [$db findMaster AO22x2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set muxes {}
set inverters {}
set inverse_nets {}
dict for {root root_net} $roots {
  # each root has an inverse of test_mode of its own, beside its muxes, because the roots lie far apart
  set test_mode_inverse [odb::dbNet_create $block test_mode_n_$root]
  set inverter [odb::dbInst_create $block $inverter_master test_mode_inverter_$root]
  [$inverter findITerm A] connect $test_mode
  [$inverter findITerm Y] connect $test_mode_inverse
  lappend inverters [$inverter getName]
  lappend inverse_nets $test_mode_inverse

  set sinks_by_group [dict create]
  set x_sum 0
  set y_sum 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend sinks_by_group [scan_stitch_sink_group $iterm] $iterm
      lassign [scan_stitch_center [$iterm getInst]] x y
      incr x_sum $x
      incr y_sum $y
    }
  }
  set sink_count [tcl::mathop::+ {*}[dict map {group sinks} $sinks_by_group {llength $sinks}]]
  set root_x [expr {$x_sum / $sink_count}]
  set root_y [expr {$y_sum / $sink_count}]
  dict for {group sinks} $sinks_by_group {
    set scan_clock [[$block findBTerm scan_clk$group] getNet]
    set group_net [odb::dbNet_create $block ${root}_group_$group]
    set mux [odb::dbInst_create $block $mux_master scan_clock_mux_${root}_$group]
    [$mux findITerm A1] connect $root_net
    [$mux findITerm A2] connect $test_mode_inverse
    [$mux findITerm B1] connect $scan_clock
    [$mux findITerm B2] connect $test_mode
    [$mux findITerm Y] connect $group_net
    foreach sink $sinks {
      $sink connect $group_net
    }
    incr root_x [scan_stitch_fix_at $mux $root_x $root_y]
    lappend muxes [$mux getName]
  }
  scan_stitch_fix_at $inverter $root_x $root_y
}
puts "scan_stitch: clock multiplexers $muxes"

# group figures
set group_size [lrepeat $group_count 0]
set gate_rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [dict exists $node_group $name]} {
    set group [dict get $node_group $name]
    lappend gate_rows [list gate $group $name]
  } else {
    continue
  }
  lset group_size $group [expr {[lindex $group_size $group] + 1}]
}
set group_spread [expr {([tcl::mathfunc::max {*}$group_size] - [tcl::mathfunc::min {*}$group_size]) \
                          / double([tcl::mathfunc::min {*}$group_size])}]
puts "scan_stitch: group sizes $group_size, spread [format %.2f [expr {100 * $group_spread}]] %"
if {$group_spread >= 0.02} {
  error "scan_stitch: group sizes differ by 2 % or more"
}

# chains by location within each group
set chains {}
for {set group 0} {$group < $group_count} {incr group} {
  set group_units {}
  set flop_total 0
  foreach unit $units {
    set members [lindex $unit 2]
    set first [$block findInst [lindex $members 0]]
    if {[dict get $group_of [lindex $members 0]] == $group && [string match SDFH* [[$first getMaster] getName]]} {
      lappend group_units $members
      incr flop_total [llength $members]
    }
  }
  set position 0
  set taken 0
  for {set k 0} {$k < $chains_per_group} {incr k} {
    set target [expr {round(($k + 1) * $flop_total / double($chains_per_group))}]
    set chain_units {}
    while {$position < [llength $group_units]} {
      set members [lindex $group_units $position]
      if {$k < $chains_per_group - 1 && $taken + [llength $members] / 2.0 > $target} {
        break
      }
      lappend chain_units $members
      incr taken [llength $members]
      incr position
    }

    # leaves of one clock net stay together along the chain, in space-filling order
    set cluster_rank [dict create]
    set ranked {}
    foreach members $chain_units {
      set clock_net [[[[$block findInst [lindex $members 0]] findITerm CLK] getNet] getName]
      if {![dict exists $cluster_rank $clock_net]} {
        dict set cluster_rank $clock_net [dict size $cluster_rank]
      }
      lappend ranked [list [dict get $cluster_rank $clock_net] [llength $ranked] $members]
    }
    set cells {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
      lappend cells {*}[lindex $entry 2]
    }
    lappend chains [list $group $cells]
  }
}

# stitch
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set output_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set output_buffers {}
set held_cells {}
set chain_lengths {}
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  lassign [lindex $chains $chain_index] group cells
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $previous
  }
  foreach name $cells {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [[$flop findITerm QN] getNet]
  }

  # scan_out is driven through test_mode and an output buffer at the port, and the tie that held it is removed.
  # The port buffering of the placement left this port without a buffer because of that tie.
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 1} {
    set out_net [odb::dbNet_create $block "scan_out_$chain_index"]
    $scan_out connect $out_net
  }
  set dead {}
  foreach iterm [$out_net getITerms] {
    lappend dead [[$iterm getInst] getName]
    $iterm disconnect
  }
  while {[llength $dead] > 0} {
    set dead [lassign $dead name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"
          && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        lassign [scan_stitch_driver $net] kind driver
        $iterm disconnect
        if {$kind eq "pin"} {
          lappend dead [[$driver getInst] getName]
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain_index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gated_$chain_index]
  [$gate findITerm Y] connect $gated
  set output_buffer [odb::dbInst_create $block $output_buffer_master scan_out_buffer_$chain_index]
  [$output_buffer findITerm A] connect $gated
  [$output_buffer findITerm Y] connect $out_net
  lappend output_buffers [$output_buffer getName]

  # the gate and its buffer sit by the port, so that nothing but the buffer comes between gate and port.
  # The long wire from the chain's last flop is then part of that flop's output net, which repair buffers.
  lassign [$scan_out getFirstPinLocation] found x y
  foreach inst [list $gate $output_buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
  lappend chain_lengths [llength $cells]
}
set_dont_touch $output_buffers
set chain_spread [expr {([tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]) \
                          / double([tcl::mathfunc::min {*}$chain_lengths])}]
puts "scan_stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$chain_lengths] to\
  [tcl::mathfunc::max {*}$chain_lengths] flops, spread [format %.2f [expr {100 * $chain_spread}]] %"
if {$chain_spread > 0.05} {
  error "scan_stitch: chain lengths differ by more than 5 %"
}

# test_mode buffer tree
# case analysis holds test_mode in every mode, so repair never buffers it. The tree is built here by location
# and kept from repair, each buffer at the centroid of its sinks, which it splits in two across their longer
# side until a cluster is small and compact enough for one buffer.
proc scan_stitch_test_mode_tree {path net sinks} {
  upvar tree_master tree_master tree_buffers tree_buffers tree_nets tree_nets held_cells held_cells
  upvar cluster_fanout cluster_fanout cluster_span cluster_span
  set block [ord::get_db_block]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set buffer [odb::dbInst_create $block $tree_master test_mode_buffer$path]
  set output [odb::dbNet_create $block test_mode_tree$path]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $sinks]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $sinks]}]
  $buffer setPlacementStatus FIRM
  lappend held_cells $buffer
  lappend tree_buffers $buffer
  lappend tree_nets $output
  if {[llength $sinks] <= $cluster_fanout && $width + $height <= $cluster_span} {
    foreach sink $sinks {
      [lindex $sink 0] connect $output
    }
    return
  }
  set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  scan_stitch_test_mode_tree ${path}_0 $output [lrange $sinks 0 [expr {$half - 1}]]
  scan_stitch_test_mode_tree ${path}_1 $output [lrange $sinks $half end]
}

set tree_master [$db findMaster BUFx4_ASAP7_75t_R]
set cluster_fanout 12
set cluster_span [expr {100 * [$block getDbUnitsPerMicron]}]
set test_mode_sinks {}
foreach iterm [$test_mode getITerms] {
  if {[$iterm isInputSignal]} {
    lappend test_mode_sinks [list $iterm {*}[scan_stitch_center [$iterm getInst]]]
  }
}
set port_buffer [odb::dbInst_create $block $tree_master test_mode_port_buffer]
set buffered [odb::dbNet_create $block test_mode_buffered]
[$port_buffer findITerm A] connect $test_mode
[$port_buffer findITerm Y] connect $buffered
lassign [[$block findBTerm test_mode] getFirstPinLocation] found x y
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus FIRM
lappend held_cells $port_buffer
set tree_buffers {}
set tree_nets [list $test_mode $buffered]
scan_stitch_test_mode_tree "" $buffered $test_mode_sinks

# the muxes and their inverters are kept from repair only now, because a dont_touch cell or net takes no new connection
foreach object [concat $port_buffer $tree_buffers $tree_nets $inverse_nets] {
  $object setDoNotTouch 1
}
set_dont_touch [concat $muxes $inverters]
puts "scan_stitch: test_mode drives [llength $test_mode_sinks] pins through test_mode_port_buffer\
  and [llength $tree_buffers] buffers"

# scan_en gets a root buffer because repair leaves a port net under case analysis with all its loads
set enable_tree [odb::dbNet_create $block scan_enable_tree]
set x_sum 0
set y_sum 0
set enable_loads 0
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $enable_tree
    lassign [scan_stitch_center [$iterm getInst]] x y
    incr x_sum $x
    incr y_sum $y
    incr enable_loads
  }
}
set enable_root [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_enable_root]
[$enable_root findITerm A] connect $scan_enable
[$enable_root findITerm Y] connect $enable_tree
$enable_root setLocation [expr {$x_sum / $enable_loads}] [expr {$y_sum / $enable_loads}]
$enable_root setPlacementStatus PLACED
puts "scan_stitch: scan_en drives $enable_loads pins through scan_enable_root"

# chain description, with names as the netlist writes them
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file [file join [file dirname [file normalize [info script]]] .. build dft scan_chains.tsv]
}
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "kind\tchain\tgroup\tposition\tinstance"
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  lassign [lindex $chains $chain_index] group cells
  for {set position 0} {$position < [llength $cells]} {incr position} {
    puts $stream "scan\t$chain_index\t$group\t$position\t[string map {\\ {}} [lindex $cells $position]]"
  }
}
foreach row $gate_rows {
  lassign $row kind group name
  puts $stream "gate\t-\t$group\t-\t[string map {\\ {}} $name]"
}
foreach macro $macros {
  puts $stream "macro\t-\t[dict get $group_of [$macro getName]]\t-\t[string map {\\ {}} [$macro getName]]"
}
close $stream
puts "scan_stitch: chain description in $chain_file"
