source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_corner_libraries
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $layout_dir/final.spef
}

# PATHS THROUGH THE CHANGE
# The worst setup and hold paths that pass a pin of a spare that the change
# took, at each corner, so the paths into REFUSED's scan input count too.
set names {}
set stream [open $layout_dir/eco_mapping.txt]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 3 && ![string match #* $line]} {
    lappend names [lindex $line 1]
  }
}
close $stream
set nets [get_pins -of_objects [get_cells $names]]
set report $layout_dir/paths.rpt
close [open $report w]
foreach corner $corners {
  foreach side {max min} {
    set paths [find_timing_paths -through $nets -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "paths: no $side path through the change at $corner"
    }
    set path [lindex $paths 0]
    puts [format "paths: %s %s worst slack %.1f ps, from %s to %s" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -through $nets -scenes $corner -path_delay $side -format full_clock_expanded >> $report
  }
}
