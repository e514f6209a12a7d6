source [file join [file dirname [info script]] settings.tcl]
file mkdir $layout_dir

proc snap_down {value grid {origin 0.0}} {
  set steps [expr {floor(($value - $origin) / $grid + 1e-6)}]
  return [expr {round(($origin + $steps * $grid) * 1000.0) / 1000.0}]
}

proc snap_up {value grid {origin 0.0}} {
  set steps [expr {ceil(($value - $origin) / $grid - 1e-6)}]
  return [expr {round(($origin + $steps * $grid) * 1000.0) / 1000.0}]
}

proc um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# NETLIST
foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]

# AREA BY QUERY
set cell_area 0.0
set macro_area 0.0
set window_insts {}
set block_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq $window_macro} {
    lappend window_insts [$inst getName]
  } elseif {[$master getName] eq $block_macro} {
    lappend block_insts [$inst getName]
  }
}
set window_insts [lsort -dictionary $window_insts]
set block_insts [lsort -dictionary $block_insts]
if {[llength $window_insts] != 2 * $macros_per_column || [llength $block_insts] != 2} {
  error "expected [expr {2 * $macros_per_column}] $window_macro and 2 $block_macro,\
    found [llength $window_insts] and [llength $block_insts]"
}

# OUTLINE
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

# The die is aspect_ratio times as tall as wide, so the core width w solves
# a * w^2 + 2 * margin * (a - 1) * w = core area.
set core_area_target [expr {($cell_area + $macro_area) / $target_utilization}]
set linear [expr {2.0 * $core_margin * ($aspect_ratio - 1.0)}]
set core_width [expr {(-$linear + sqrt($linear ** 2 + 4.0 * $aspect_ratio * $core_area_target)) / (2.0 * $aspect_ratio)}]
set core_width [snap_up $core_width $site_width]
set core_height [snap_up [expr {$core_area_target / $core_width}] $row_height]
# The outline was frozen with the RTL. The figures above now only report
# how far the netlist has moved from 62%.
puts [format "outline at 62%% of this netlist: core %.3f x %.3f um" $core_width $core_height]
set core_width $frozen_core_width
set core_height $frozen_core_height
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

set outline [format "die %.3f x %.3f um (height/width %.3f), core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f %%" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "outline: $outline"

# WEST PINS
set west_pins {}
set order [open $pin_order_file]
foreach line [split [read $order] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[$block findBTerm $line] eq "NULL"} {
    error "$pin_order_file names $line, which is not a port of $design"
  }
  lappend west_pins $line
}
close $order
if {[llength [lsort -unique $west_pins]] != [llength $west_pins]} {
  error "$pin_order_file lists a port twice"
}

set pin_count [llength $west_pins]
set pin_span [expr {$core_height - 2.0 * $pin_end_margin}]
set pin_pitch [snap_down [expr {$pin_span / ($pin_count - 1)}] $pin_track_pitch]
set first_pin_y [expr {$core_y1 - $pin_end_margin - ($pin_span - $pin_pitch * ($pin_count - 1)) / 2.0}]
set first_pin_y [snap_down $first_pin_y $pin_track_pitch $pin_track_offset]
set pin_y [dict create]
set index 0
foreach name $west_pins {
  set y [expr {round(($first_pin_y - $index * $pin_pitch) * 1000.0) / 1000.0}]
  dict set pin_y $name $y
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
  incr index
}
puts [format "west pins: %d at %.3f um pitch on %s, north to south from y %.3f" \
  $pin_count $pin_pitch $west_pin_layer $first_pin_y]

# WINDOW MACRO COLUMNS
# The east column is flush with the east core edge and faces west, the west
# column is mirrored to face east, and the tops meet the north core edge.
# The array takes the channel between the columns whole, so the west column
# stands as far west as the rows along the west pins and the block buffers
# allow, and the channel takes the rest of the width.
set window_master [$db findMaster $window_macro]
set macro_width [um [$window_master getWidth]]
set macro_height [um [$window_master getHeight]]
set block_master [$db findMaster $block_macro]
set block_width [um [$block_master getWidth]]
set block_height [um [$block_master getHeight]]
set east_x [snap_down [expr {$core_x1 - $macro_width}] $site_width $core_x0]
if {$block_place eq "west"} {
  set block_x [snap_up [expr {$core_x0 + $west_strip_width + $keepout}] $site_width $core_x0]
  set west_x [expr {$block_x + $block_width}]
} elseif {$block_place eq "south"} {
  set west_x [snap_up [expr {$core_x0 + $west_strip_width + $keepout}] $site_width $core_x0]
} else {
  error "block_place is '$block_place', not west or south"
}
set channel_width [expr {$east_x - $west_x - $macro_width}]
set top_y [snap_down [expr {$core_y1 - $macro_height}] $macro_y_grid]
set macro_step [expr {$macro_height + $macro_gap}]
set column_bottom [expr {$top_y - ($macros_per_column - 1) * $macro_step}]

for {set row 0} {$row < $macros_per_column} {incr row} {
  set y [snap_down [expr {$top_y - $row * $macro_step}] $macro_y_grid]
  place_macro -macro_name [lindex $window_insts $row] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [lindex $window_insts [expr {$row + $macros_per_column}]] \
    -location [list $east_x $y] -orientation R0 -exact
}

# GAPS BETWEEN WINDOW MACROS
# The router took the narrow gaps as horizontal channels on the layers that
# the macros block and overflowed there. They are closed to signals, except
# a margin at each end for the pins at the macro corners.
set tech [$db getTech]
for {set row 1} {$row < $macros_per_column} {incr row} {
  set upper_bottom [snap_down [expr {$top_y - ($row - 1) * $macro_step}] $macro_y_grid]
  set lower_top [expr {[snap_down [expr {$top_y - $row * $macro_step}] $macro_y_grid] + $macro_height}]
  foreach x [list $west_x $east_x] {
    foreach layer_name $gap_blocked_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {round(($x + $gap_pin_margin) * [$block getDbUnitsPerMicron])}] \
        [expr {round($lower_top * [$block getDbUnitsPerMicron])}] \
        [expr {round(($x + $macro_width - $gap_pin_margin) * [$block getDbUnitsPerMicron])}] \
        [expr {round($upper_bottom * [$block getDbUnitsPerMicron])}]
    }
  }
}

# BLOCK BUFFER MACROS
# west: stacked against the west face of the west column, centred on the
# blk pins. south: side by side under the channel's west end, their pins
# facing west and their tops at the columns' keep-out, so that the block
# reaches the array from the south.
if {$block_place eq "west"} {
  set blk_top [dict get $pin_y blk_valid]
  set blk_bottom [dict get $pin_y blk_data\[127\]]
  set pair_top [expr {($blk_top + $blk_bottom) / 2.0 + $block_height}]
  set pair_top [expr {min($pair_top, $top_y + $macro_height)}]
  set pair_top [expr {max($pair_top, $column_bottom + 2.0 * $block_height)}]
  set block_y [snap_down [expr {$pair_top - $block_height}] $macro_y_grid]
  place_macro -macro_name [lindex $block_insts 0] -location [list $block_x $block_y] -orientation R0 -exact
  place_macro -macro_name [lindex $block_insts 1] \
    -location [list $block_x [snap_down [expr {$block_y - $block_height - $macro_gap}] $macro_y_grid]] -orientation R0 -exact
  set west_strip [expr {$block_x - $keepout - $core_x0}]
} else {
  set block_x [snap_up [expr {$west_x + $macro_width + $keepout + $block_south_offset}] $site_width $core_x0]
  set block_y [snap_down [expr {$column_bottom - $keepout - $block_height}] $macro_y_grid]
  place_macro -macro_name [lindex $block_insts 0] -location [list $block_x $block_y] -orientation R0 -exact
  place_macro -macro_name [lindex $block_insts 1] \
    -location [list [snap_up [expr {$block_x + $block_width + $keepout}] $site_width $core_x0] $block_y] -orientation R0 -exact
  set west_strip [expr {$west_x - $keepout - $core_x0}]
}

set south_strip [expr {$column_bottom - $keepout - $core_y0}]
if {$west_strip < $min_row_width || $south_strip < $min_row_width} {
  error [format "rows beside the macros too short: west %.2f um, south %.2f um (need %.1f)" \
    $west_strip $south_strip $min_row_width]
}

# KEEP-OUTS
foreach name [concat $window_insts $block_insts] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [um [$box xMin]] - $keepout)}]
  set y0 [expr {max($core_y0, [um [$box yMin]] - $keepout)}]
  set x1 [expr {min($core_x1, [um [$box xMax]] + $keepout)}]
  set y1 [expr {min($core_y1, [um [$box yMax]] + $keepout)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst $name
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.3f %.3f" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $keepout -halo_width_y $keepout -row_min_width $min_row_width

# The west pins need rows beside them, west of the column's keep-out.
set west_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] <= $west_x - $keepout + 0.001 && [um [$box yMin]] >= $column_bottom} {
    incr west_rows
  }
}
if {$west_rows == 0} {
  error [format "no rows west of the west column (strip %.3f um, rows need %.1f um)" $west_strip $min_row_width]
}
puts "rows beside the west pins: $west_rows"

# SCAN FLOPS
# The constraints are read after the swap, which would drop their exceptions
# on the flops that it rebuilds.
source $flow_dir/scan_insert.tcl
source $lp_dir/gate_test_enable.tcl
read_constraints


# SOUTH PINS
# The release drops into the place of release 1.1, whose south pins the pin
# placer chose from that netlist. Each south pin takes its shape from the
# committed abstract of release 1.1.
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $west_pins $name] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend south_pins $name
  }
}
set pin_shapes [dict create]
set abstract [open $drop_in_lef]
set pin ""
set layer ""
foreach line [split [read $abstract] "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set layer ""
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend pin_shapes $pin [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {^  END (\S+)$} $line]} {
    set pin ""
  }
}
close $abstract
foreach name $south_pins {
  if {![dict exists $pin_shapes $name] || [llength [dict get $pin_shapes $name]] != 1} {
    error "$drop_in_lef gives no single shape for the south pin $name"
  }
  lassign [lindex [dict get $pin_shapes $name] 0] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "south pins: [llength $south_pins] placed as in [file tail $drop_in_lef]"

# POWER GRID
source $lp_dir/pdn.tcl

# SAVE
set report [open $layout_dir/floorplan.rpt w]
puts $report "outline: $outline"
puts $report [format "columns: west x %.3f (MY), east x %.3f (R0), top y %.3f, bottom y %.3f, channel %.3f um" \
  $west_x $east_x $top_y $column_bottom [expr {$east_x - $west_x - $macro_width}]]
foreach name $block_insts {
  set box [[$block findInst $name] getBBox]
  puts $report [format "block buffer %s: x %.3f, y %.3f to %.3f" $name [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
}
puts $report [format "rows beside macros: west %.2f um, south %.2f um" $west_strip $south_strip]
close $report
write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
