set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flop for each plain flop
set flop_count 0
set inverted_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQ(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> has_qn strength flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      error "scan_replace: [$inst getName] is a $master_name, which has no rising-edge scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${strength}_ASAP7_75t_$flavor for [$inst getName]"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr {$has_qn eq "N" ? "QN" : "Q"}]
  set output_net [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable

  # a Q flop keeps its net through an inverter behind the scan flop's QN
  if {$has_qn eq ""} {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] ${name}_output]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    set output_net $inverted_net
    incr inverted_count
  } else {
    [$scan_flop findITerm QN] connect $output_net
  }

  # each SI rests on its own QN until stitching, so that no tie net spans the core during the first placement
  [$scan_flop findITerm SI] connect $output_net
  incr flop_count
}
puts "scan_replace: $flop_count flops replaced, $inverted_count of them behind an output inverter"

# clock gate test enables
proc scan_replace_drives_macros_only {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB|INV|CKINV)} [$load_master getName]]} {
      set load_net [[[$iterm getInst] findITerm Y] getNet]
      if {$load_net eq "NULL" || ![scan_replace_drives_macros_only $load_net]} {
        return 0
      }
    } elseif {![$load_master isBlock]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

proc scan_replace_is_tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIELO* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

set gate_count 0
set macro_gate_count 0
set rewired_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set enable_pin [$inst findITerm SE]
  set enable_net [$enable_pin getNet]
  set gated_net [[$inst findITerm GCLK] getNet]

  # macro gates keep their tie so that the macros stay off in shift
  if {[scan_replace_drives_macros_only $gated_net]} {
    if {$enable_net eq "NULL" || ![scan_replace_is_tied_low $enable_net]} {
      error "scan_replace: macro clock gate [$inst getName] has SE on [$enable_net getName], not tied low"
    }
    incr macro_gate_count
    continue
  }

  if {$enable_net eq $scan_enable} {
    continue
  }
  if {$enable_net ne "NULL" && ![scan_replace_is_tied_low $enable_net]} {
    error "scan_replace: clock gate [$inst getName] has SE on [$enable_net getName]"
  }
  $enable_pin connect $scan_enable
  lappend rewired_gates [$inst getName]
}
puts "scan_replace: $gate_count clock gates, $macro_gate_count of them on macros with SE tied low,\
  [llength $rewired_gates] moved from a tie to scan_en"
foreach name $rewired_gates {
  puts "scan_replace:   $name"
}
