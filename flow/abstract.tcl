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
set lef_file $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# OBSTRUCTIONS
# M1 to M7 carry the block's signals and M8 its straps and via stacks, so
# all eight are blocked over the whole die. M9 holds nothing but the supply
# pins, on which the chip's grid lands, so it gets no obstruction.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_rect [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $micron}
}]]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  append obstructions "    LAYER $layer ;\n     RECT $die_rect ;\n"
}
append obstructions "  END\n"

set channel [open $lef_file r]
set text [read $channel]
close $channel
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
  error "abstract: no OBS section in $lef_file"
}
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
prepend_comment $lef_file [list \
  "# Abstract of $design, written by flow/abstract.tcl (make views) from the routed layout."]
puts "views: abstract with M1 to M8 blocked over the die and M9 open but for the supply pins"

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
