source [file join [file dirname [info script]] settings.tcl]


# DESIGN
read_corner_libraries
read_db $eco_input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set start [clock seconds]
set block [ord::get_db_block]

# PARASITICS
read_spef -corner slow $eco_spef_slow
read_spef -corner fast $eco_spef_fast

# WHAT FAILS
set setup_before [corner_slack slow max]
set hold_before [corner_slack fast min]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
set failing [expr {($setup_before ne "none" && $setup_before < $eco_setup_margin) ||
                   ($hold_before ne "none" && $hold_before < $eco_hold_margin) ||
                   $slew_before > 0 || $capacitance_before > 0}]
puts "eco: setup $setup_before ps, hold $hold_before ps, $slew_before slew and $capacitance_before capacitance violations"

# Pins and places of every signal net, to find the nets that the repair touches.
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

set changed_nets 0
set drc_count "not routed"
set overflow 0
if {!$failing} {
  puts "eco: nothing fails, the design stays as it is"
} else {
  set before [net_shapes]

  # REPAIR
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement -max_displacement $max_displacement

  # TOUCHED NETS
  # The router keeps the wires it finds, so each net whose pins changed or
  # moved loses its old wire here and is routed anew.
  set after [net_shapes]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    incr changed_nets
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set congestion_file $layout_dir/eco_congestion.rpt
  set overflow [end_incremental_route $congestion_file]
  if {$overflow > 0} {
    error "global route after the repair leaves $overflow tracks of overflow (see $congestion_file)"
  }

  # ROUTE
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  set drc_count [drt::detailed_route_num_drvs]
}
stage_hook eco

# SAVE
write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def

# REPORTS
if {$changed_nets > 0} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $layout_dir/eco.spef
  foreach corner $corners {
    read_spef -corner $corner $layout_dir/eco.spef
  }
}
set seconds [expr {[clock seconds] - $start}]
write_stage_report eco [list \
  "eco time: $seconds s, from [file tail $eco_input] with [file tail $eco_spef_slow] and [file tail $eco_spef_fast]" \
  "before: setup slow WNS $setup_before ps, hold fast WNS $hold_before ps,\
    $slew_before slew and $capacitance_before capacitance violations" \
  "eco changes: $changed_nets nets" \
  "global route overflow: $overflow" \
  "router violations: $drc_count"]
