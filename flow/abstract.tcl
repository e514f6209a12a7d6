source [file join [file dirname [info script]] settings.tcl]

# DESIGN
set input [setting VIEWS_INPUT $layout_dir/final.odb]
set views_dir [setting VIEWS_DIR build/views]
file mkdir $views_dir
read_libraries
read_db $input
set block [ord::get_db_block]
stage_hook views

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the top
# connects to the block at its pins only.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# NETLISTS
set physical_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_physical.v
