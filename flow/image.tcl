source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def [setting DEF $layout_dir/place.def]
set image [setting IMAGE $layout_dir/place.png]

# LAYOUT
set hide_supply {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
  lappend hide_supply -display_option [list $control false]
}
save_image -resolution [setting IMAGE_RESOLUTION 0.1] {*}$hide_supply $image

# DENSITY
save_image -resolution 0.1 {*}$hide_supply \
  -display_option {{Heat Maps/Placement Density} true} [file rootname $image]_density.png
