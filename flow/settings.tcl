proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# COMMON
set design seaward_me
set flow_dir [file dirname [file normalize [info script]]]
set layout_dir [setting LAYOUT_DIR build/layout]
set netlist [setting NETLIST build/synth/seaward_me.v]
set sdc_file [setting SDC constraints/core.sdc]
set thread_count [setting THREADS 4]

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
} else {
  set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
}
if {![file isdirectory $platform_dir]} {
  error "ASAP7 platform not found at $platform_dir (set PLATFORM_DIR)"
}

set vt_tags {L R SL}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram7_64x256.lef $platform_dir/lef/fakeregfile_64x64.lef

# Standard cells first, so that their units (ps, fF) are the session's.
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                    OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                    SEQ_${vt}_SS_nldm_220123.lib] {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# FLOORPLAN
set site asap7sc7p5t
set target_utilization 0.62
set aspect_ratio 1.4                 ;# height over width
set core_margin 2.16                 ;# die edge to core, 8 rows
set window_macro fakeram7_64x256
set block_macro fakeregfile_64x64
set macros_per_column 4
set channel_width 55.0               ;# between the pin edges of the two columns
set keepout 5.0
set min_row_width 14.0
set macro_y_grid 0.048               ;# M4 track pitch, keeps the macro pins on tracks
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_order_file $flow_dir/pin_order.cfg
set west_pin_layer M4
set south_pin_layer M5
set pin_track_pitch 0.048            ;# M4
set pin_track_offset 0.012
set pin_end_margin 4.0
set south_pin_groups {
  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
  {scan_en test_mode scan_in* scan_out*}
}

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m9_width 1.0
set m9_pitch 7.2                     ;# a VDD and a VSS strap per pitch, so each block buffer gets both
set m9_offset 2.0
set m8_width 0.1
set m8_pitch_rows 28
set m8_offset_rows 8.5               ;# midway between two rails
set stack_max_columns 3              ;# keeps the M8 pad of a stack above the minimum area
set stack_cut_pitch 0.114
set signal_layers M2-M7
set clock_layers M4-M7
set top_supply_layer M9

# SCAN
set scan_flop_pattern {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$}
set scan_flop_replacement {SDFHx\1_\2}
set scan_cell_pattern {^SDFHx[0-9]+_ASAP7}
set scan_tie_cell TIELOx1_ASAP7_75t_L
set scan_tie_pin L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_chains {core_clk 15 apb_clk 1}    ;# clock and chain count, scan_in index in this order
set scan_sync_patterns {*u_sync_*.sync_q\[0\]* *u_sync_*.meta_q*}

# PLACEMENT
set place_density 0.65
set max_displacement 40

proc read_libraries {} {
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
}

set_thread_count $thread_count
