source [file join [file dirname [info script]] settings.tcl]


# DESIGN
read_libraries
read_db $layout_dir/floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
# The clock-tree stage orders the chains anew from this report.
file copy -force $layout_dir/scan_chains.rpt $layout_dir/scan_chains_stitch.rpt

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement -max_displacement $max_displacement
check_placement

# SUPPLY
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

# REPORTS
set seconds [expr {[clock seconds] - $start}]
puts "placement time: $seconds s"
set report [open $layout_dir/place.rpt w]
puts $report "placement time: $seconds s"
close $report
estimate_parasitics -placement
report_worst_slack -max >> $layout_dir/place.rpt
report_tns >> $layout_dir/place.rpt
report_design_area >> $layout_dir/place.rpt
report_checks -path_delay max -group_path_count 5 > $layout_dir/place_timing.rpt

# SAVE
write_db $layout_dir/place.odb
write_def $layout_dir/place.def
