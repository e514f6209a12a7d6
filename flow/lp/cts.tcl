source [file join [file dirname [info script]] settings.tcl]


# DESIGN
read_corner_libraries
read_db $layout_dir/place.odb
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]
set block [ord::get_db_block]

# PORT BUFFERS
# Sign-off wants a buffer between every port that switches and the logic.
buffer_ports

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# apart from the flops around them. Their clock pins come off here and are
# hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins set aside"

# TREE
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew {*}$cts_options
report_cts -out_file $layout_dir/cts_tree.rpt

# MACROS ON THE REGISTER TREE
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter]}]
}

# A leaf driver counts if buffers and an even number of inverters lead from
# the given root net to its input, so that no clock gate stands between them.
proc reaches_root {inst root} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$depth > 0 && [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_inverter]} {
      incr inverted
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    if {[$input getName] eq $root} {
      return [expr {$inverted % 2 == 0}]
    }
    set driver [driver_of $input]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    dict set leaves [[$driver getInst] getName] 1
  }
}

# Each macro gets a buffer of its own beside the leaf nearest to it, fed
# from the same net, so that it is clocked at the depth of the flops there.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set hung [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  set inst [$iterm getInst]
  lassign [center_of [$iterm getBBox]] pin_x pin_y
  set key "[$inst getName] $root"
  if {![dict exists $hung $key]} {
    set best NULL
    set best_distance 0
    foreach name [dict keys $leaves] {
      set leaf [$block findInst $name]
      lassign [center_of [$leaf getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {($best eq "NULL" || $distance < $best_distance) && [reaches_root $leaf $root]} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "no register leaf of $root reaches [$inst getName]"
    }
    set input_net NULL
    set input_pin ""
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
        set input_net [$leaf_iterm getNet]
        set input_pin [[$leaf_iterm getMTerm] getName]
      } elseif {[$leaf_iterm isOutputSignal]} {
        set output_pin [[$leaf_iterm getMTerm] getName]
      }
    }
    set index [dict size $hung]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set buffer_net [odb::dbNet_create $block "macro_clock_net_$index"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm $input_pin] connect $input_net
    [$buffer findITerm $output_pin] connect $buffer_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set_dont_touch [$buffer getName]
    dict set hung $key $buffer_net
    puts [format "cts: %s hangs beside leaf %s, %.1f um away" [$inst getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  $iterm connect [dict get $hung $key]
}
global_connect
detailed_placement -max_displacement $max_displacement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that there is one.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER
# The chains are ordered by clock net now that the tree stands and its
# arrivals can be estimated, before any hold repair sees them.
source $lp_dir/scan_reorder.tcl
estimate_parasitics -placement

# REPAIR
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $estimate_hold_margin
detailed_placement -max_displacement $max_displacement
check_placement
estimate_parasitics -placement

# SCAN ENABLE TREE
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_buffers 0
set widest 0
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        incr enable_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}

# REPORTS
stage_hook cts
set seconds [expr {[clock seconds] - $start}]
write_stage_report cts [list \
  "clock tree time: $seconds s" \
  "macro clock pins on the register tree: [llength $macro_clock_pins]" \
  "scan enable: $enable_buffers buffers, largest fanout $widest"]
report_checks -path_delay max -scenes slow -group_path_count 5 > $layout_dir/cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $layout_dir/cts_timing.rpt

# SAVE
write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
