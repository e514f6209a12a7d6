source [file join [file dirname [info script]] settings.tcl]

# DESIGN
# The frozen final database, and the cone that scripts/eco_cone.py took from
# the patched netlist.
set start_db [setting ECO_START build/layout/final.odb]
set cone_file [setting ECO_CONE $layout_dir/cone.tcl]
set frozen_scan_report [setting ECO_SCAN_REPORT build/layout/scan_chains.rpt]
read_corner_libraries
read_db $start_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
read_spef -corner slow [file rootname $start_db].spef
read_spef -corner fast [file rootname $start_db].spef
source $cone_file
set start [clock seconds]
set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set setup_before [corner_slack slow max]
set hold_before [corner_slack fast min]

# Every signal net's pins and places, to find the nets that the ECO touches.
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Of the nets given, the one whose driver lies nearest the point.
proc nearest_net {nets point} {
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance [instance_center [$iterm getInst]] $point]
        if {$best eq "" || $gap < $best_distance} {
          set best $net
          set best_distance $gap
        }
      }
    }
  }
  return $best
}

remove_fillers
set frozen_masters [dict create]
foreach inst [$block getInsts] {
  dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set before [net_shapes]

# NEW CELLS
# Copied gates and their nets take an eco_ prefix, since the patched
# netlist numbers them afresh. New registers keep their names and become
# scan flip-flops, as the frozen flow makes every register.
set new_nets [dict create]
set new_insts [dict create]
proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "eco_net_[string trim $name _]"]
    if {$net eq "NULL"} {
      error "eco: net for $name exists already"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

set scan_flops {}
foreach entry $eco_new_registers {
  lassign $entry name master
  if {[regexp $scan_flop_pattern $master]} {
    set master [regsub $scan_flop_pattern $master $scan_flop_replacement]
    lappend scan_flops $name
  }
  # The database keeps the netlist's escaped brackets in register names.
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  dict set new_insts $name $inst
}
foreach entry $eco_new_cells {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell_[string trim $name _]"]
  if {$inst eq "NULL"} {
    error "eco: cannot create a copy of $name ($master)"
  }
  dict set new_insts $name $inst
}
puts "eco: [llength $eco_new_registers] registers and [llength $eco_new_cells] gates created"

# NETS OF THE FROZEN DESIGN
# A port's own net drives only its input buffer, so the cone takes the
# buffer's output. Clocks and the scan enable are joined later, at the
# leaf nearest the new cell.
proc frozen_net {reference} {
  global block
  set kind [lindex $reference 0]
  switch -- $kind {
    pin {
      lassign $reference kind name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: register $name is not in the frozen database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return $net
    }
    net {
      foreach name [lrange $reference 1 end] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              return $net
            }
          }
        }
      }
      error "eco: none of the nets [lrange $reference 1 end] is left in the frozen database"
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $reference 1]"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
              return [$iterm getNet]
            }
          }
        }
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# CONNECTIONS
set later {}
foreach entry $eco_connections {
  lassign $entry name pin reference
  set iterm [[dict get $new_insts $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[dict get $new_insts $name] getName] has no pin $pin"
  }
  set kind [lindex $reference 0]
  if {$kind eq "new"} {
    $iterm connect [new_net [lindex $reference 1]]
  } elseif {$kind eq "clock" || ($kind eq "port" && [lindex $reference 1] eq $scan_enable_port)} {
    lappend later [list $iterm $reference]
  } else {
    $iterm connect [frozen_net $reference]
  }
}

# REWIRED REGISTERS
# The old input net of each changed register is kept aside, so that the
# gates that only fed it can be swept.
set old_nets {}
foreach entry $eco_rewired {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the frozen database"
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  if {[lindex $reference 0] eq "new"} {
    $iterm connect [new_net [lindex $reference 1]]
  } else {
    $iterm connect [frozen_net $reference]
  }
}

# SWEEP
# Gates whose outputs drive nothing are removed, back through their inputs.
set removed {}
set work {}
foreach net $old_nets {
  lappend work [$net getName]
}
while {[llength $work] > 0} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isOutputSignal]} {
            set busy 1
          }
        }
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    lappend work {*}$inputs
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] gates no longer drive anything and are removed"

# FIRST PLACES
# Each new cell starts at the middle of the placed cells that it connects
# to, and cells that meet only new cells follow in later rounds.
set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
  set progress 0
  dict for {name inst} $new_insts {
    if {[dict exists $placed $name]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          lappend points [instance_center $peer]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
    set progress 1
  }
  if {!$progress} {
    break
  }
}
if {[dict size $placed] != [dict size $new_insts]} {
  error "eco: [expr {[dict size $new_insts] - [dict size $placed]}] new cells meet no placed cell"
}

# CLOCKS AND SCAN ENABLE
# A new register or gate on core_clk joins the nearest leaf of the frozen
# tree. The scan enable comes from the net of the nearest scan flip-flop.
set clock_leaves {}
foreach net [$block getNets] {
  if {[string match "clknet_leaf_*_core_clk" [$net getName]]} {
    lappend clock_leaves $net
  }
}
set enable_nets {}
foreach inst [$block getInsts] {
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} {
      lappend enable_nets $net
    }
  }
}
foreach entry $later {
  lassign $entry iterm reference
  set point [instance_center [$iterm getInst]]
  if {[lindex $reference 0] eq "clock"} {
    if {[lindex $reference 1] ne "core_clk"} {
      error "eco: a new cell on [lindex $reference 1], which this ECO does not handle"
    }
    $iterm connect [nearest_net $clock_leaves $point]
  } else {
    $iterm connect [nearest_net $enable_nets $point]
  }
}

# GATED CLOCKS
# The tree builder hung one buffer under every clock gate of 1.0. A new
# gate gets the same, at the middle of its sinks, since its own drive
# leaves the clock pins far over the slew limit. BUFx4 is the commonest
# leaf buffer of the 1.0 tree.
set clock_buffer_master [$db findMaster [setting ECO_CLOCK_BUFFER BUFx4_ASAP7_75t_L]]
set gated_index 0
set clock_buffers {}
dict for {name inst} $new_insts {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  set buffer [odb::dbInst_create $block $clock_buffer_master "eco_clock_buffer_$gated_index"]
  set leaf [odb::dbNet_create $block "eco_clock_net_$gated_index"]
  $leaf setSigType [$gated_net getSigType]
  set x 0
  set y 0
  foreach iterm $sinks {
    set point [instance_center [$iterm getInst]]
    incr x [lindex $point 0]
    incr y [lindex $point 1]
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  dict set new_insts [$buffer getName] $buffer
  lappend clock_buffers [$buffer getName]
  puts "eco: [$buffer getName] under [$inst getName] drives [llength $sinks] clock pins"
  incr gated_index
}

# LEGALIZE
# Only new and resized cells move: every other cell is locked around the
# placer, and placed again after it.
set new_names [dict create]
dict for {name inst} $new_insts {
  dict set new_names [$inst getName] 1
}
proc legalize {} {
  global block new_names frozen_masters max_displacement
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen_masters $name]
        && [dict get $frozen_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# SCAN STITCH
# The new scan flip-flops go into the core chain of the nearest scan
# flip-flop, right behind it, in order of distance.
set chains [dict create]
set stream [open $frozen_scan_report]
set order {}
while {[gets $stream line] >= 0} {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line chain clock name
  set name [string map {\\ {}} $name]
  lappend order [list $chain $clock $name]
}
close $stream
set center {0 0}
foreach name $scan_flops {
  set point [instance_center [dict get $new_insts $name]]
  set center [list [expr {[lindex $center 0] + [lindex $point 0]}] [expr {[lindex $center 1] + [lindex $point 1]}]]
}
set center [list [expr {[lindex $center 0] / [llength $scan_flops]}] [expr {[lindex $center 1] / [llength $scan_flops]}]]
set anchor ""
set anchor_distance 0
set position 0
foreach entry $order {
  lassign $entry chain clock name
  set next [lindex $order [expr {$position + 1}]]
  incr position
  if {$clock ne "core_clk" || [lindex $next 0] ne $chain || [string match *u_sync_* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: scan flip-flop $name of the stitch report is not in the database"
  }
  set gap [distance [instance_center $inst] $center]
  if {$anchor eq "" || $gap < $anchor_distance} {
    set anchor $position
    set anchor_distance $gap
  }
}
lassign [lindex $order [expr {$anchor - 1}]] chain clock anchor_name
set successor_name [lindex [lindex $order $anchor] 2]
set anchor_inst [$block findInst $anchor_name]
set anchor_net [[$anchor_inst findITerm QN] getNet]

# Hold repair may have put buffers between the two, so the successor's
# input is followed back to the anchor's output, and the chain is cut
# at the first pin on that output.
set sink [[$block findInst $successor_name] findITerm SI]
for {set step 0} {[$sink getNet] ne $anchor_net} {incr step} {
  set driver ""
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {$step > 20 || [llength $inputs] != 1} {
    error "eco: $successor_name/SI does not lead back to $anchor_name/QN through buffers"
  }
  set sink [lindex $inputs 0]
}
set remaining $scan_flops
set previous $anchor_inst
set inserted {}
while {[llength $remaining] > 0} {
  set best ""
  foreach name $remaining {
    set gap [distance [instance_center [dict get $new_insts $name]] [instance_center $previous]]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  set inst [dict get $new_insts $best]
  [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
  [$inst findITerm SE] connect [[$anchor_inst findITerm SE] getNet]
  lappend inserted $best
  set previous $inst
  set remaining [lsearch -all -inline -not -exact $remaining $best]
}
$sink disconnect
$sink connect [[$previous findITerm QN] getNet]
set stream [open $layout_dir/scan_chains.rpt w]
foreach entry $order {
  puts $stream [join [list [lindex $entry 0] [lindex $entry 1] [string map {[ \\[ ] \\]} [lindex $entry 2]]]]
  if {[lindex $entry 2] eq $anchor_name} {
    foreach name $inserted {
      puts $stream [join [list $chain core_clk [string map {[ \\[ ] \\]} $name]]]
    }
  }
}
close $stream
puts "eco: [llength $inserted] scan flip-flops stitched into chain $chain behind $anchor_name"

# REPAIR
# The frozen parasitics stay on the frozen nets, so the repair sees the
# new cells and nets and leaves the rest as it signed off.
global_connect
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
legalize

# TOUCHED NETS
set after [net_shapes]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  incr rerouted
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The incremental route can leave a track or two over at the new cells,
# which a full global route clears. Its report would still hold the
# incremental route's markers, so they are dropped first.
set congestion_file $layout_dir/functional_congestion.rpt
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
set overflow [congestion_overflow $congestion_file]
if {$overflow > 0} {
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete $congestion_file
  global_route -congestion_report_file $congestion_file
  set overflow [congestion_overflow $congestion_file]
}
if {$overflow > 0} {
  error "global route after the ECO leaves $overflow tracks of overflow (see $congestion_file)"
}

# ROUTE
filler_placement $fill_cells
global_connect
detailed_route -output_drc $layout_dir/functional_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set drc_count [drt::detailed_route_num_drvs]
stage_hook functional_eco

# SAVE
write_db $layout_dir/functional.odb
write_def $layout_dir/functional.def

# REPORTS
set stream [open $layout_dir/removed_cells.txt w]
puts $stream [join $removed \n]
close $stream
set stream [open $layout_dir/clock_buffers.txt w]
puts $stream [join $clock_buffers \n]
close $stream
set seconds [expr {[clock seconds] - $start}]
write_stage_report functional_eco [list \
  "functional eco time: $seconds s, from [file tail $start_db]" \
  "before: setup slow WNS $setup_before ps, hold fast WNS $hold_before ps" \
  "cells: [llength $eco_new_registers] registers, [llength $eco_new_cells] gates and $gated_index clock buffers added, [llength $removed] removed" \
  "scan: [llength $inserted] flip-flops into chain $chain behind $anchor_name" \
  "nets rerouted: $rerouted" \
  "global route overflow: $overflow" \
  "router violations: $drc_count"]
