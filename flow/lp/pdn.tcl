# Release 1.0's grid, with a grid of its own over the block buffers. Each
# block buffer takes its current on M4 lines that run across it, and under
# the channel only one M9 strap of each net crosses it, about 2 um from its
# middle: that gave 3.43% of drop at u_rf_right. Here an M8 strap lies over
# each M4 supply line, joined to it by a stack at the line's middle and to
# the M9 straps where they cross.

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# An M8 strap over a rail would cut that rail off from the stacks along its
# whole length, so the M8 straps are narrow and run midway between two rails.
set m8_spacing [expr {$m8_pitch_rows / 2 * $row_height - $m8_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch [expr {$m8_pitch_rows * $row_height}] -offset [expr {$m8_offset_rows * $row_height}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_max_columns -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# WINDOW MACROS
# A stack wherever an M9 strap crosses an M4 supply line, as in release 1.0.
define_pdn_grid -name macros -macro -cells [list $window_macro] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $stack_max_columns -cut_pitch $stack_cut_pitch

# BLOCK BUFFERS
# The straps repeat at the pitch of the master's M4 supply lines, centred on
# them, ground first.
proc supply_lines {master_name layer_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "power grid: no master $master_name"
  }
  set lines [dict create]
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          dict lappend lines $type [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  foreach type {POWER GROUND} {
    if {![dict exists $lines $type]} {
      error "power grid: $master_name has no $type line on $layer_name"
    }
    dict set lines $type [lsort -integer [dict get $lines $type]]
  }
  return $lines
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set block_lines [supply_lines $block_macro M4]
set power_lines [dict get $block_lines POWER]
set ground_lines [dict get $block_lines GROUND]
set line_pitch [expr {([lindex $power_lines 1] - [lindex $power_lines 0]) / double($dbu)}]
set first_ground [expr {[lindex $ground_lines 0] / double($dbu)}]
set first_power [expr {[lindex $power_lines 0] / double($dbu)}]
if {$first_ground > $first_power} {
  error "power grid: $block_macro's first M4 supply line is not a ground line"
}
set block_strap_spacing [expr {$first_power - $first_ground - $block_strap_width}]
puts [format "power grid: %s M4 supply lines every %.3f um, ground first at %.3f, power at %.3f" \
  $block_macro $line_pitch $first_ground $first_power]

define_pdn_grid -name block_buffers -macro -cells [list $block_macro] -voltage_domains CORE \
  -starts_with GROUND
add_pdn_stripe -grid block_buffers -layer M8 -width $block_strap_width -spacing $block_strap_spacing \
  -pitch $line_pitch -offset $first_ground
add_pdn_connect -grid block_buffers -layers {M4 M8} -max_columns $block_stack_columns \
  -cut_pitch $stack_cut_pitch
add_pdn_connect -grid block_buffers -layers {M8 M9} -cut_pitch $stack_cut_pitch

pdngen -failed_via_report $layout_dir/pdn_failed_vias.rpt
