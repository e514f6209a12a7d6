# INPUTS
# A sign-off timing folder keeps the script that its session ran. The
# libraries, layout, parasitics, constraints and corner are taken from its
# set lines, so this session times the layout as that corner did.
set timing_dir [file normalize $::env(TIMING_DIR)]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 100}]
set stream [open $timing_dir/sta.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars) (.*)$} $line -> name value]} {
    eval [list set run($name)] $value
  }
}
close $stream
foreach name {libs odb spef sdc vars} {
  if {![info exists run($name)]} {
    error "no $name in $timing_dir/sta.tcl"
  }
}
puts "timing: $timing_dir ([dict get $run(vars) SIGNOFF_CORNER], [dict get $run(vars) SIGNOFF_MODE])"

# DESIGN
suppress_message STA 1212
foreach lib $run(libs) {
  read_liberty $lib
}
read_db $run(odb)
read_spef $run(spef)

# CONSTRAINTS
dict for {name value} $run(vars) {
  set ::$name $value
}
set ::clock_tree_built 1
foreach file $run(sdc) {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The port budgets asked for arrivals while the constraints were read, and the
# timer keeps the reduced nets of that moment, so the parasitics are read again.
read_spef $run(spef)

# WEST STRIP
# Rows west of the west column of window macros and north of the columns' foot
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set west_x {}
set bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend west_x [$box xMin]
    lappend bottom [$box yMin]
  }
}
set west_x [tcl::mathfunc::min {*}$west_x]
set bottom [tcl::mathfunc::min {*}$bottom]
puts [format "west strip: x < %.3f um, y >= %.3f um" [expr {$west_x / $micron}] [expr {$bottom / $micron}]]

proc west_array {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match u_array.* [$inst getName]]} {
    return 0
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x < $::west_x && $y >= $::bottom}]
}

# WORST SETUP PATHS
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 [expr {$path_count - 1}]]
set starts 0
set ends 0
set either 0
set array 0
set lines {}
foreach path $paths {
  set start [west_array [get_property $path startpoint]]
  set end [west_array [get_property $path endpoint]]
  incr starts $start
  incr ends $end
  incr either [expr {$start || $end}]
  set in_array 0
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {![$pin is_top_level_port] && [string match u_array.* [get_full_name $pin]]} {
      set in_array 1
    }
  }
  incr array $in_array
  if {$in_array} {
    lappend lines [format "  %7.2f ps %s %s -> %s" [get_property $path slack] [expr {$start || $end ? "W" : "-"}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set last [lindex $paths end]
puts [format "worst %d setup paths (to %.2f ps): %d start or end in the array, %d in array cells of the west strip\
  (%d start, %d end there)" [llength $paths] [get_property $last slack] $array $either $starts $ends]
puts [join $lines \n]

# ARRAY CLOCK LEAVES
# Each array flip-flop is grouped by the clock gate behind it, found by
# walking back from its clock pin through buffers and inverters.
proc clock_gate {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set groups [dict create]
set rows [dict create]
set group_of [dict create]
set ungated_data {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match u_array.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [clock_gate [$inst findITerm CLK]]
  if {$gate eq ""} {
    set group ungated
  } elseif {[string match *.u_win_gate.* $gate]} {
    set group "row window gates"
  } elseif {[string match *.u_cur_gate.* $gate]} {
    set group "row block gates"
  } else {
    set group "bus gates"
  }
  dict set group_of [$inst getName] $group
  if {$group eq "ungated"} {
    foreach data [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      if {[get_property $data lib_pin_name] eq "D"} {
        lappend ungated_data $data
      }
    }
  }
  set leaf [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [west_array $pin]]
  dict lappend groups $group $leaf
  if {[regexp {^u_array\.g_row\\?\[([0-9]+)} [$inst getName] -> row]} {
    dict lappend rows $row $group $leaf
  }
}

proc mean {leaves column} {
  set values [lmap leaf $leaves {lindex $leaf $column}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {leaves column} {
  set values [lmap leaf $leaves {lindex $leaf $column}]
  return [format "%.1f / %.1f / %.1f" [tcl::mathfunc::min {*}$values] [mean $leaves $column] \
    [tcl::mathfunc::max {*}$values]]
}

puts "array clock arrival, rising edge, min / mean / max in ps"
dict for {group leaves} $groups {
  set west [llength [lsearch -all -index 2 $leaves 1]]
  puts [format "  %-16s %5d flip-flops (%d west): early %s, late %s" $group [llength $leaves] $west \
    [spread $leaves 0] [spread $leaves 1]]
}

puts "per row, differences of mean arrival in ps: window - ungated late and early, block - ungated late and early"
foreach row [lsort -integer [dict keys $rows]] {
  set by_group [dict create]
  foreach {group leaf} [dict get $rows $row] {
    dict lappend by_group $group $leaf
  }
  set line [format "  row %2d:" $row]
  foreach group {"row window gates" "row block gates"} {
    foreach column {1 0} {
      append line [format " %5.1f" [expr {[mean [dict get $by_group $group] $column] - [mean [dict get $by_group ungated] $column]}]]
    }
  }
  puts $line
}

# CLOCK TERM INTO UNGATED REGISTERS
# The timer's clock skew of a setup path is its launch less its capture less
# the reconvergence credit, plus the setup uncertainty. Each worst path into
# an ungated array register is grouped by the clock gate behind its start.
set terms [dict create]
foreach path [find_timing_paths -path_delay max -to $ungated_data -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    continue
  }
  set name [[sta::sta_to_db_inst [$start instance]] getName]
  if {[dict exists $group_of $name]} {
    dict lappend terms [dict get $group_of $name] [list [sta::time_sta_ui [$path clk_skew]] [get_property $path slack]]
  }
}
puts "setup paths into ungated array registers, clock skew with uncertainty min / mean / max, worst slack, in ps"
dict for {group found} $terms {
  set skews [lmap term $found {lindex $term 0}]
  set slacks [lmap term $found {lindex $term 1}]
  puts [format "  from %-16s %5d paths: %.1f / %.1f / %.1f, %.1f" $group [llength $found] \
    [tcl::mathfunc::min {*}$skews] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] \
    [tcl::mathfunc::max {*}$skews] [tcl::mathfunc::min {*}$slacks]]
}

# ONE ENDPOINT
if {[info exists ::env(ENDPOINT)]} {
  report_checks -path_delay min_max -to $::env(ENDPOINT) -format full_clock_expanded -digits 2
}
