source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def [setting DEF $layout_dir/final.def]
set image [setting IMAGE build/lp/pictures/block_buffer_grid.png]
file mkdir [file dirname $image]
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

# AREA
# Both block buffers with the M9 straps on either side.
set area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_macro} {
    continue
  }
  set box [$inst getBBox]
  foreach {index value} [list 0 [$box xMin] 1 [$box yMin] 2 [$box xMax] 3 [$box yMax]] {
    set value [expr {$value / $micron}]
    if {[llength $area] < 4} {
      lappend area $value
    } elseif {$index < 2} {
      lset area $index [expr {min([lindex $area $index], $value)}]
    } else {
      lset area $index [expr {max([lindex $area $index], $value)}]
    }
  }
}
if {[llength $area] != 4} {
  error "grid picture: no $block_macro in the layout"
}
lassign $area x0 y0 x1 y1
set area [list [expr {$x0 - 4.0}] [expr {$y0 - 2.0}] [expr {$x1 + 4.0}] [expr {$y1 + 2.0}]]

# SUPPLY ONLY
# The supply wires from M4 up; the rails and the signal wires are hidden.
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Reset Nets/Scan Nets/Analog \
  Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2 Layers/V3} {
  lappend options -display_option [list $control false]
}
save_image -area $area -resolution [setting IMAGE_RESOLUTION 0.02] {*}$options $image
puts "grid picture: $image, area $area"
