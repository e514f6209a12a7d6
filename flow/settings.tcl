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

# LVT and SLVT only, as in synthesis; RVT cells cost delay that the clock lacks.
set vt_tags {L SL}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram7_64x256.lef $platform_dir/lef/fakeregfile_64x64.lef

# Standard cells first, so that their units (ps, fF) are the session's.
set liberty_files {}
foreach vt {LVT SLVT} {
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
# Frozen with the RTL: 62% of the frozen netlist's cells (10,473.1 um2) and
# macros (12,917.0 um2). Die 167.886 x 235.170 um, 39,481.8 um2.
set frozen_core_width 163.566
set frozen_core_height 230.850
set aspect_ratio 1.4                 ;# height over width
set core_margin 2.16                 ;# die edge to core, 8 rows
set window_macro fakeram7_64x256
set block_macro fakeregfile_64x64
set macros_per_column 4
# Abutted macros left pins at their corners without room for the router's
# spacing to the neighbour's obstruction, so they stand a little apart.
set macro_gap 0.96
set gap_blocked_layers {M2 M3 M4}
set gap_pin_margin 1.5               ;# left open at each end of a gap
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
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_chains {core_clk 15 apb_clk 1}    ;# clock and chain count, scan_in index in this order
set scan_sync_patterns {*u_sync_*.sync_q\[0\]* *u_sync_*.meta_q*}

# PLACEMENT
set place_density 0.65
set max_displacement 40

# CLOCK TREE
# Hold is repaired at a fast corner built from the FF views of the same cells.
# The macros have a typical view only, which serves both corners.
set corners {slow fast}
set fast_liberty_files [lmap lib $liberty_files {string map {_SS_ _FF_} $lib}]
set clock_wire_layer M5
set cts_max_skew 30                  ;# ps, the tree and its routing
set cts_max_slew 60                  ;# ps at the slow corner
set setup_margin 0                   ;# ps
set hold_margin 10                   ;# ps, extraction and chip-level timing
set scan_enable_port scan_en
set macro_clock_buffer BUFx12f_ASAP7_75t_L   ;# drives a macro clock pin (25 fF, 50 fF for a register file)

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
# The platform takes 25% off every layer, which left 2,124 tracks of
# overflow, 1,528 of them on M6 beside the macro pins, where the supply stacks
# already take a third of the tracks. Any reserve at all still left a track
# or three over at the macro pins after the repairs, and the detailed router
# needs none: with no reserve it closed with no violation.
set layer_adjustments {M2 0 M3 0 M4 0 M5 0 M6 0 M7 0}
set antenna_margin 10                ;# percent
# Fillers carry the implant of their flavour, so both flavours are offered.
set fill_cells {}
foreach tag $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$tag
  }
}
set route_time_limit 5400            ;# s of detailed routing before it stops

# FINISH
set extraction_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set gds_files {}
foreach tag $vt_tags {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set macro_gds_files {}
# The platform ships no layout for either macro, so both stay empty cells
# and sign-off takes them as black boxes by their LEF pins.
set gds_allow_empty {^(fakeram7_64x256|fakeregfile_64x64)$}
set gds_pin_datatype 251
set gds_pin_copy_datatype 0          ;# the drawn datatype, which the KLayout deck reads

# ECO
set eco_spef_slow [setting SPEF_SLOW $layout_dir/final.spef]
set eco_spef_fast [setting SPEF_FAST $layout_dir/final.spef]
set eco_input [setting ECO_INPUT $layout_dir/final.odb]
set eco_setup_margin [setting ECO_SETUP_MARGIN 0]   ;# ps
set eco_hold_margin [setting ECO_HOLD_MARGIN 0]     ;# ps

proc read_libraries {} {
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

# The platform's RC settings stop at M7, and grid analysis stops on a layer
# without resistance. M8 and M9 take the resistance per micron that the kit's
# extraction rules give at minimum width and spacing (the first row of each
# layer's RESOVER table, about 8.4e-3 and 8.9e-3 ohm/um).
proc extraction_resistance {layer} {
  set metal [string range $layer 1 end]
  set rules [open $::platform_dir/rcx_patterns.rules]
  set found 0
  set value {}
  while {[gets $rules line] >= 0} {
    if {$found && [llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
      set value [lindex $line 3]
      break
    }
    if {[string trim $line] eq "Metal $metal RESOVER 0"} {
      set found 1
    }
  }
  close $rules
  if {$value eq {}} {
    error "no resistance for $layer in $::platform_dir/rcx_patterns.rules"
  }
  return $value
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance [extraction_resistance $layer]
  }
  set_dont_use $::dont_use_cells
}

proc read_corner_libraries {} {
  define_corners {*}$::corners
  foreach lib $::liberty_files {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_liberty_files {
    read_liberty -corner fast $lib
  }
}

# Sourced by a stage before it saves, where tools/hooks holds one for it.
proc stage_hook {stage} {
  set hook [file normalize [file join $::flow_dir .. tools hooks $stage.tcl]]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

# A hand-off view starts with a comment that names its generator, so the
# committed copy says where it came from and still equals a fresh build.
# The writer's own version line goes, because it names the tool and not
# the script that made the view.
proc prepend_comment {path lines} {
  set channel [open $path r]
  set body [read $channel]
  close $channel
  regsub -line {^(#|/\*) generated-by: .*\n} $body {} body
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]\n$body
  close $channel
}

proc corner_slack {corner side} {
  set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc corner_tns {corner side} {
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
  return [format %.1f [sta::time_sta_ui $tns]]
}

# Overflow in tracks, from the congestion report of the last global route.
proc congestion_overflow {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path]
  set overflow 0
  foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $stream]] {
    incr overflow $tracks
  }
  close $stream
  return $overflow
}

# Closes an incremental global route and returns the overflow left. The
# incremental route can leave a few tracks over, which a full route clears.
proc end_incremental_route {congestion_file} {
  file delete $congestion_file
  global_route -end_incremental -congestion_report_file $congestion_file
  if {[congestion_overflow $congestion_file] > 0} {
    file delete $congestion_file
    global_route -congestion_report_file $congestion_file
  }
  return [congestion_overflow $congestion_file]
}

proc append_line {path text} {
  set stream [open $path a]
  puts $stream $text
  close $stream
}

# Timing, limits, area and clocks of a stage, with its own lines first.
proc write_stage_report {stage lines} {
  set path $::layout_dir/$stage.rpt
  close [open $path w]
  foreach line $lines {
    append_line $path $line
  }
  append_line $path "setup slow: WNS [corner_slack slow max] ps, TNS [corner_tns slow max] ps"
  append_line $path "hold fast: WNS [corner_slack fast min] ps, TNS [corner_tns fast min] ps"
  append_line $path "setup fast: WNS [corner_slack fast max] ps; hold slow: WNS [corner_slack slow min] ps"
  append_line $path "limits: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"
  report_design_area >> $path
  foreach corner $::corners {
    append_line $path "\nCLOCK LATENCY AND SKEW ($corner)"
    report_clock_latency -scenes $corner >> $path
    report_clock_skew -scenes $corner >> $path
  }
  puts [exec sed -n {1,/^$/p} $path]
}

set_thread_count $thread_count
