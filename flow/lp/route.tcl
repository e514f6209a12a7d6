source [file join [file dirname [info script]] settings.tcl]


# DESIGN
read_corner_libraries
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set start [clock seconds]

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $layout_dir/congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -verbose
set overflow [congestion_overflow $congestion_file]
if {$overflow > 0} {
  error "global route leaves $overflow tracks of overflow (see $congestion_file)"
}
set global_seconds [expr {[clock seconds] - $start}]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $estimate_hold_margin
detailed_placement -max_displacement $max_displacement
set overflow [end_incremental_route $congestion_file]
if {$overflow > 0} {
  error "global route after repair leaves $overflow tracks of overflow (see $congestion_file)"
}
estimate_parasitics -global_routing
set global_wns [corner_slack slow max]
set global_hold [corner_slack fast min]

# ANTENNAS
repair_antennas -ratio_margin $antenna_margin
set antenna_violations [check_antennas]

# FILLERS
# The decaps draw on M1, so they go in ahead of the router, which then
# keeps clear of them.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
set detail_start [clock seconds]
detailed_route -output_drc $layout_dir/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set detail_seconds [expr {[clock seconds] - $detail_start}]
set drc_count [drt::detailed_route_num_drvs]
stage_hook route

# SAVE
# Extraction drops the router's patches, so the database is written first.
write_db $layout_dir/route.odb
write_def $layout_dir/route.def

# REPORTS
extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/route.spef
}
set seconds [expr {[clock seconds] - $start}]
write_stage_report route [list \
  "routing time: $seconds s, of which global $global_seconds s and detailed $detail_seconds s" \
  "global route: overflow 0, setup slow WNS $global_wns ps, hold fast WNS $global_hold ps" \
  "antenna violations: $antenna_violations" \
  "router violations: $drc_count"]
report_checks -path_delay max -scenes slow -group_path_count 5 > $layout_dir/route_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $layout_dir/route_timing.rpt
