# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the clock tree stood. A shift
# path from one flop's QN to the next flop's SI has about 33 ps of hold
# slack at FF when both flops share a clock net (clock to QN about 29 ps,
# SI hold about -4 ps), so hold buffers stand only where the next flop's
# clock comes later than the last one's by more than that less the repair
# margin. Here each chain keeps its flops, its first and its last flop, and
# is ordered anew: flops that share a clock net follow one another, by
# nearest neighbour. When a net's flops are used up, the chain goes on to
# the nearest flop of a net whose clock comes no later than the last one's
# by more than scan_skew_tolerance at FF, if one lies within scan_detour of
# the nearest flop of any net; else to that nearest flop. Clock arrivals
# are estimated from placement, so this runs after the tree and before any
# hold repair. The placement stage keeps the stitch report as
# scan_chains_stitch.rpt, which this reads; scan_chains.rpt takes the new order.
set block [ord::get_db_block]
set stitch_file $layout_dir/scan_chains_stitch.rpt
set report_file $layout_dir/scan_chains.rpt
set dbu [$block getDbUnitsPerMicron]

proc reorder_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# CHAINS FROM THE STITCH REPORT
set chain_clock [dict create]
set chain_flops [dict create]
set stream [open $stitch_file]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line index clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_reorder: $stitch_file names $name, which is not in the design"
  }
  dict set chain_clock $index $clock
  dict lappend chain_flops $index $inst
}
close $stream
if {[dict size $chain_flops] == 0} {
  error "scan_reorder: $stitch_file lists no chain"
}

# CLOCK ARRIVAL OF EACH CLOCK NET, EARLY AT FF
set arrival_of_net [dict create]
foreach index [dict keys $chain_flops] {
  foreach inst [dict get $chain_flops $index] {
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $arrival_of_net $name]} {
      set pin [get_pins -quiet "[$inst getName]/CLK"]
      if {$pin eq ""} {
        error "scan_reorder: no pin [$inst getName]/CLK in the timing graph"
      }
      dict set arrival_of_net $name [get_property $pin arrival_min_rise]
    }
  }
}

set hops_before 0
set hops_after 0
set late_hops 0
set lines {}
dict for {index flops} $chain_flops {
  set clock [dict get $chain_clock $index]
  set count [llength $flops]
  # hops between flops on different clock nets, before
  for {set i 1} {$i < $count} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr hops_before
    }
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set pool [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend pool [[[$inst findITerm CLK] getNet] getName] [list $inst [reorder_location $inst]]
  }
  set order [list $first]
  set here [reorder_location $first]
  while {[dict size $pool] > 0} {
    # the nearest flop of a net that is not later starts the next run
    set here_arrival [dict get $arrival_of_net [[[[lindex $order end] findITerm CLK] getNet] getName]]
    set best_net ""
    set best_distance 0
    set safe_net ""
    set safe_distance 0
    dict for {net members} $pool {
      set safe [expr {[dict get $arrival_of_net $net] <= $here_arrival + $scan_skew_tolerance}]
      foreach member $members {
        set distance [reorder_distance $here [lindex $member 1]]
        if {$best_net eq "" || $distance < $best_distance} {
          set best_net $net
          set best_distance $distance
        }
        if {$safe && ($safe_net eq "" || $distance < $safe_distance)} {
          set safe_net $net
          set safe_distance $distance
        }
      }
    }
    if {$safe_net ne "" && $safe_distance <= $best_distance + $scan_detour * $dbu} {
      set best_net $safe_net
    }
    set members [dict get $pool $best_net]
    dict unset pool $best_net
    # nearest neighbour through that net's flops
    while {[llength $members] > 0} {
      set pick 0
      set pick_distance -1
      for {set i 0} {$i < [llength $members]} {incr i} {
        set distance [reorder_distance $here [lindex $members $i 1]]
        if {$pick_distance < 0 || $distance < $pick_distance} {
          set pick $i
          set pick_distance $distance
        }
      }
      lassign [lindex $members $pick] inst here
      lappend order $inst
      set members [lreplace $members $pick $pick]
    }
  }
  if {$count > 1} {
    lappend order $last
  }
  if {[llength $order] != $count} {
    error "scan_reorder: chain $index has [llength $order] flops after the order, $count before"
  }

  # REWIRE
  # Each SI after the first takes the QN net of the flop before it, and the
  # chain's output gate takes the last flop's QN net.
  set scan_out_gate [$block findInst "scan_out_gate_$index"]
  if {$scan_out_gate eq "NULL"} {
    error "scan_reorder: no scan_out_gate_$index"
  }
  set previous [[$first findITerm QN] getNet]
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set gate_input [$scan_out_gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  for {set i 1} {$i < $count} {incr i} {
    set net [[[lindex $order $i] findITerm CLK] getNet]
    set last_net [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]
    if {$net ne $last_net} {
      incr hops_after
      if {[dict get $arrival_of_net [$net getName]] > [dict get $arrival_of_net [$last_net getName]] + $scan_skew_tolerance} {
        incr late_hops
      }
    }
  }
  foreach inst $order {
    lappend lines "$index $clock [$inst getName]"
  }
}
set out [open $report_file w]
puts $out [join $lines \n]
close $out

# REPEATERS LEFT WITHOUT A LOAD
# Placement repair may have buffered a shift net before the new order. A
# buffer or inverter whose output no longer drives anything goes, and so
# does one before it that then drives nothing.
proc reorder_is_repeater {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])}]
}
set removed_repeaters 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![reorder_is_repeater $inst]} {
      continue
    }
    set output NULL
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0 || [$output getSigType] eq "CLOCK"} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed_repeaters
      set again 1
    }
  }
}
puts "scan reorder: [dict size $chain_flops] chains, hops between clock nets $hops_before before, $hops_after after,\
  $late_hops of them to a clock later by more than $scan_skew_tolerance ps, $removed_repeaters repeaters left without a load removed"
