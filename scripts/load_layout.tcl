source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file [setting CHECK_DESIGN $layout_dir/final.odb]
set check_sdc_files [setting CHECK_SDC constraints/func.sdc]
set spef_file [setting CHECK_SPEF $layout_dir/final.spef]

proc check_fail {item detail} {
  puts "FAIL $item: $detail"
  exit 1
}

foreach file [concat [list $design_file] $check_sdc_files] {
  if {![file exists $file]} {
    check_fail $check_name "$file not found"
  }
}

# DESIGN
read_corner_libraries
if {[file extension $design_file] eq ".def"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}

# CONSTRAINTS
# The tree is built, so the port budgets take their reference pins from it.
set ::clock_tree_built 1
foreach file $check_sdc_files {
  read_sdc $file
}
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
if {[file exists $spef_file]} {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  set parasitics "extracted, $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, since $spef_file is missing"
}
puts "design: $design_file"
puts "constraints: $check_sdc_files"
puts "parasitics: $parasitics"
