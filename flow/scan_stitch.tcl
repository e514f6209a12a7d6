set block [ord::get_db_block]
set db [ord::get_db]
set clock_of_net [dict create]

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  global clock_of_net
  set seen {}
  set root ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $clock_of_net $name]} {
      set root [dict get $clock_of_net $name]
      break
    }
    lappend seen $name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength $seen] > 64} {
      break
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set next NULL
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set next $iterm
      }
    }
    if {$next eq "NULL" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  foreach name $seen {
    dict set clock_of_net $name $root
  }
  return $root
}

# Register that drives a net, through buffers and inverters.
proc register_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK
set flops_of_clock [dict create]
set clock_of_flop [dict create]
foreach inst [$block getInsts] {
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops_of_clock $root $inst
    dict set clock_of_flop [$inst getName] $root
  }
}
dict for {clock flops} $flops_of_clock {
  if {![dict exists $scan_chains $clock]} {
    error "[llength $flops] scan flops on clock '$clock', which has no chains (first: [[lindex $flops 0] getName])"
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes from a register of another clock is a first stage.
set first_stages [dict create]
dict for {name clock} $clock_of_flop {
  set inst [$block findInst $name]
  set upstream [register_behind [[$inst findITerm D] getNet]]
  set first 0
  if {$upstream ne "NULL"} {
    set first [expr {[clock_root [[$upstream findITerm CLK] getNet]] ne $clock}]
  }
  foreach pattern $scan_sync_patterns {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      set first 1
    }
  }
  if {$first} {
    dict set first_stages $name 1
  }
}

# CHAINS BY LOCATION
# Each clock's flops are cut into bands of equal count from west to east. A
# chain climbs the west half of its band and comes back down the east half,
# so that both ends lie near the scan pins on the south edge.
set chains {}
dict for {clock count} $scan_chains {
  set placed {}
  foreach inst [dict get $flops_of_clock $clock] {
    lappend placed [concat [list $inst] [location $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $placed [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set up [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 0]
    }
    set last [llength $order]
    while {$last > 0 && [dict exists $first_stages [[lindex $order [expr {$last - 1}]] getName]]} {
      incr last -1
    }
    if {$last == 0} {
      error "chain $index on $clock holds only synchronizer first stages"
    }
    if {$last < [llength $order]} {
      set order [concat [lreplace $order [expr {$last - 1}] [expr {$last - 1}]] [lindex $order [expr {$last - 1}]]]
    }
    lappend chains [list $clock $order]
  }
}

# CONNECT
set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}
# Each chain leaves through an AND with test_mode, so that scan_out is 0 in
# functional mode instead of showing a register that has no reset.
set gate_master [$db findMaster $scan_out_gate]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
  error "test_mode drives nothing, so the scan outputs cannot be gated"
}
set tie_nets [dict create]
set report [open $layout_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$index\] or scan_out\[$index\] is not a port"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }

  foreach inst $order {
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] 1
        $iterm disconnect
      }
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $output connect $previous
    }
    puts $report "$index $clock [$inst getName]"
  }

  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    dict set tie_nets [$old_net getName] 1
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $out_net
  $scan_out connect $out_net
  puts [format "scan chain %2d: %-8s %5d flops, last %s" $index $clock [llength $order] [[lindex $order end] getName]]
  incr index
}
close $report

# TIES LEFT BY THE INSERT
set removed 0
foreach name [dict keys $tie_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getMTerm] getName] eq $scan_tie_pin} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
    incr removed
  } elseif {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
puts "scan stitch: [llength $chains] chains, $removed tie cells removed"
