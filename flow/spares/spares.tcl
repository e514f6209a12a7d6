source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_corner_libraries
read_db $spare_start
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set start [clock seconds]
set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# LAYOUT DUMP
# Rows, cells, fill and registers, for the island plan.
set dump_file $layout_dir/spare_layout.txt
set dump [open $dump_file w]
set first_row [lindex [$block getRows] 0]
puts $dump "site [[$first_row getSite] getWidth]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $dump "row [$box xMin] [$box yMin] [$box xMax] [$row getOrient]"
}
set fill_types {CORE_SPACER}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] in $fill_types} {
    puts $dump "fill [$inst getName] [$box xMin] [$box yMin] [$box xMax]"
    continue
  }
  puts $dump "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isSequential]} {
    lassign [$inst getLocation] x y
    puts $dump "register [$inst getName] $x $y"
  }
}
foreach {name master_name} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend inputs [$mterm getName]
    }
  }
  puts $dump "master $master_name [$master getWidth] [join $inputs ,]"
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $dump "pin $master_name [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# M1 and M2 wires of the signal nets, which a spare's pins must clear.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getName] in {M1 M2}} {
      puts $dump "wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
puts $dump "end"
close $dump

# PLAN
set mix {}
foreach {name master_name} $spare_mix {
  lappend mix "$name:$master_name"
}
set plan_file $layout_dir/spare_plan.tcl
exec python3 [file join $flow_dir .. scripts spare_plan.py] --dump $dump_file --mix [join $mix " "] \
  --tie-low $spare_tie_low --reach $spare_reach --plan-reach $spare_plan_reach --grid $spare_grid \
  --dense-reach $spare_dense_reach --dense-registers {*}$spare_dense_registers \
  --tie-pins $spare_tie_pins --tie-distance $spare_tie_distance \
  --out $plan_file --summary $layout_dir/spare_plan.txt 2>@ stderr
source $plan_file
puts [exec cat $layout_dir/spare_plan.txt]

# SPARES
# The fill under each spare gives way. The cells are fixed in place, and
# the leftover sites are filled again.
foreach name $spare_removed_fill {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE_SPACER"} {
    error "spares: $name is not a fill cell"
  }
  odb::dbInst_destroy $inst
}
foreach entry $spare_cells {
  lassign $entry name master_name x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# TIES
# Every spare input goes to a low tie of its own island, and outputs stay
# open, so a spare draws only leakage.
foreach entry $spare_tie_nets {
  lassign $entry net_name tie_name loads
  set net [odb::dbNet_create $block $net_name]
  [[$block findInst $tie_name] findITerm L] connect $net
  foreach load $loads {
    lassign [split $load /] inst_name pin
    [[$block findInst $inst_name] findITerm $pin] connect $net
  }
}
set spare_names [lmap entry $spare_cells {lindex $entry 0}]
set_dont_touch $spare_names
set_dont_touch [lmap entry $spare_tie_nets {lindex $entry 0}]
filler_placement -prefix $spare_fill_prefix $fill_cells
global_connect

# SAVE
# The tie nets are routed in a scratch session that holds every other wire
# (flow/spares/route_held.tcl).
write_db $layout_dir/spares_placed.odb
write_def $layout_dir/spares_placed.def
set stream [open $layout_dir/spares_nets.txt w]
foreach entry $spare_tie_nets {
  puts $stream [lindex $entry 0]
}
close $stream

# SPARE LIST
# The hand-off list for later changes, from the database.
set list_file $layout_dir/spare_cells.txt
set stream [open $list_file w]
puts $stream "# Spare cells of the spare-cell base, written by flow/spares/spares.tcl."
puts $stream "# instance cell x_um y_um orientation"
foreach name [lsort $spare_names] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $stream [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $microns}] [expr {double($y) / $microns}] [$inst getOrient]]
}
close $stream

# REPORTS
# The stage places and ties only, and times nothing: finish extracts and
# times the routed result.
set seconds [expr {[clock seconds] - $start}]
set stream [open $layout_dir/spares.rpt w]
puts $stream "spares time: $seconds s, from [file tail $spare_start]"
puts $stream "spare cells: [llength $spare_cells], tie nets: [llength $spare_tie_nets], fill removed: [llength $spare_removed_fill]"
puts $stream ""
close $stream
