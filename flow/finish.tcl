source [file join [file dirname [info script]] settings.tcl]

# DESIGN
set input [setting FINISH_INPUT $layout_dir/route.odb]
read_corner_libraries
read_db $input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set start [clock seconds]
set block [ord::get_db_block]
set failures {}

# FILL
# The routing stage fills the rows ahead of the router, so this normally
# finds no gap left.
filler_placement $fill_cells
global_connect
stage_hook finish

# ROWS
# Every cell is one row high, so the rows are full when the cells cover them.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
}
set cell_area 0
set physical_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict set physical_masters [$master getName] 1
  }
}
set microns [$block getDbUnitsPerMicron]
set gap [expr {double($row_area - $cell_area) / $microns / $microns}]
if {$row_area != $cell_area} {
  lappend failures [format "rows not filled: %.3f um2 of %.1f um2 open" $gap [expr {double($row_area) / $microns / $microns}]]
}

# PLACEMENT AND SUPPLY
if {[catch {check_placement -verbose -report_file_name $layout_dir/final_placement.rpt} message]} {
  lappend failures "placement: $message"
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# ROUTING
drt::check_drc -output_file $layout_dir/final_drc.rpt
set stream [open $layout_dir/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$drc_count > 0} {
  lappend failures "routing: $drc_count violations in final_drc.rpt"
}
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  lappend failures "antennas: $antenna_violations nets"
}

# SAVE
# Extraction drops the router's patches, so everything is written first.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [dict keys $physical_masters] $layout_dir/final.v

# GDS
set gds_log $layout_dir/gds.log
set command [list [setting PYTHON_EXE python3] $flow_dir/gds.py --def $layout_dir/final.def --top $design \
  --tech $klayout_tech --lef {*}$lef_files --gds {*}$gds_files {*}$macro_gds_files \
  --allow-empty $gds_allow_empty --pin-datatype $gds_pin_datatype --copy-datatype $gds_pin_copy_datatype \
  --out $layout_dir/final.gds]
if {[catch {exec {*}$command > $gds_log 2>@1}]} {
  lappend failures "gds: see $gds_log"
}
puts [exec cat $gds_log]

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/final.spef
}

# REPORTS
set seconds [expr {[clock seconds] - $start}]
write_stage_report finish [list \
  "finish time: $seconds s, from [file tail $input]" \
  "router violations: $drc_count" \
  "antenna violations: $antenna_violations" \
  [format "rows open: %.3f um2" $gap] \
  "checks failed: [llength $failures]"]
report_checks -path_delay max -scenes slow -group_path_count 5 > $layout_dir/final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $layout_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/final_timing.rpt

if {[llength $failures] > 0} {
  error "finish: [join $failures {; }]"
}
