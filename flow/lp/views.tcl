source [file join [file dirname [info script]] settings.tcl]

# SESSION
# A session writes either the timing model and parasitics of one corner or the constraints of one mode.
set corner [setting CORNER ""]
set mode [setting MODE ""]
set input [setting VIEWS_INPUT $layout_dir/final.odb]
set views_dir [setting VIEWS_DIR build/views]
if {($corner eq "") == ($mode eq "")} {
  error "views: set either CORNER (slow or fast) or MODE (func or shift)"
}
file mkdir $views_dir
set start [clock seconds]

# LIBRARIES
# A timing model sees one corner only. With both loaded, the fast model
# takes the slow clock-to-output, which hides hold misses at the top.
set corner_libraries [dict create slow $liberty_files fast $fast_liberty_files]
if {$corner eq ""} {
  read_corner_libraries
} elseif {[dict exists $corner_libraries $corner]} {
  define_corners $corner
  foreach lib [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
} else {
  error "views: no corner $corner (slow or fast)"
}

# DESIGN
read_db $input
set ::clock_tree_built 1

# PARASITICS
# The SDC measures the clock arrival at the registers for its port budgets,
# so the parasitics are read before it, as sign-off does.
if {$corner ne ""} {
  set spef_file $views_dir/${design}_$corner.spef
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  read_spef -corner $corner $spef_file
} else {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# CONSTRAINTS
# The model comes from the functional mode. It is read without the driving
# cell, whose delay write_timing_model would add to every arc.
if {$corner ne ""} {
  set skip_driving_cell 1
  read_sdc $constraints_dir/func.sdc
} else {
  read_sdc $constraints_dir/$mode.sdc
}
set_propagated_clock [all_clocks]
stage_hook views

# WRITE
if {$mode ne ""} {
  write_sdc $views_dir/${design}_$mode.sdc
  puts "views: $mode constraints in [expr {[clock seconds] - $start}] s"
} else {
  # write_timing_model drops exceptions that name -to, so the resets would
  # carry the removal check of their synchronizers as a hold arc (about
  # 290 ps at the slow corner). The functional mode gives the resets no
  # input delay and times no hold from them, so that exception is restated
  # from the ports alone.
  set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
  report_parasitic_annotation
  report_clock_latency -scenes $corner
  puts "views: $corner without the driving cell, setup WNS [corner_slack $corner max] ps,\
    hold WNS [corner_slack $corner min] ps"
  set model $views_dir/${design}_$corner.lib
  write_timing_model -corner $corner -library_name ${design}_$corner $model
  prepend_comment $model [list \
    "/* Timing model of $design in the functional mode at the $corner corner, written by" \
    "   flow/lp/views.tcl (make lp-views) from the routed layout and its extracted parasitics." \
    "   Estimate: the window and block-buffer SRAM macros have a typical view only, derated" \
    "   by 10% instead of 5%, so every arc through them is an estimate at this corner. */"]
  puts "views: $corner model and parasitics in [expr {[clock seconds] - $start}] s"
}
