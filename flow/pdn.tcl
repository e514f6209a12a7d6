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

# MACRO GRID
define_pdn_grid -name macros -macro -cells [list $window_macro $block_macro] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $stack_max_columns -cut_pitch $stack_cut_pitch

pdngen -failed_via_report $layout_dir/pdn_failed_vias.rpt
