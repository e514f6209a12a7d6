set check_name port_clock
source [file join [file dirname [info script]] load_layout.tcl]

# REGISTER SINKS
# Clock gates and macros are no sinks of the tree, as for the mean that the
# port budgets count from. Nor are spare flip-flops and clock gates, whose
# clock pins a tie cell holds low.
proc tied {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst ref_name] in $macros || [tied $pin]} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {!$gate} {
    dict set sinks [get_full_name $pin] $pin
  }
}

# PIN REGISTERS
set pin_registers [dict create]
set others [dict create]
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[get_property $path startpoint_clock] in {"" NULL}} {
    continue
  }
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin in {"" NULL}} {
    continue
  }
  set name [get_full_name $clock_pin]
  if {[dict exists $sinks $name]} {
    dict set pin_registers $name $clock_pin
  } else {
    dict set others $name 1
  }
}
set captures [dict size $pin_registers]

set outputs {}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[get_property $path endpoint_clock] ni {"" NULL}} {
    lappend outputs [get_property $path endpoint]
  }
}
if {[llength $outputs] > 0} {
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      dict set pin_registers $name $pin
    }
  }
}
set launches [expr {[dict size $pin_registers] - $captures}]
puts "pin registers: $captures capture inputs, $launches more launch outputs ([llength $outputs] timed outputs)"
if {[dict size $others] > 0} {
  puts "left out: [dict size $others] input paths end at clock gates or macros"
}
if {[dict size $pin_registers] == 0} {
  check_fail port_clock "no register on a port path"
}

# ARRIVALS
# The arrival of the rising edge at a clock pin, midway between early and late
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    check_fail port_clock "no rising arrival read for [get_full_name $pin] at $corner: [string trim $text]"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

set skew_share 0.05                   ;# of the period
set skew_floor 30                     ;# ps
set failed 0
foreach corner $corners {
  set all [dict create]
  dict for {name pin} $sinks {
    lassign [rising_arrival $pin $corner] clock time
    dict lappend all $clock $time
  }
  set arrivals [dict create]
  dict for {name pin} $pin_registers {
    lassign [rising_arrival $pin $corner] clock time
    dict lappend arrivals $clock [list $time $name]
  }
  foreach clock [lsort [dict keys $arrivals]] {
    set times [lsort -real -index 0 [dict get $arrivals $clock]]
    set values [lmap entry $times {lindex $entry 0}]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set all_mean [expr {[tcl::mathop::+ {*}[dict get $all $clock]] / [llength [dict get $all $clock]]}]
    if {$all_mean == 0} {
      check_fail port_clock "$clock has no propagated arrival at $corner, so no tree is built"
    }
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max($skew_share * $period, $skew_floor)}]
    set farthest [lindex $times 0]
    if {abs($high - $all_mean) > abs($low - $all_mean)} {
      set farthest [lindex $times end]
    }
    set distance [expr {[lindex $farthest 0] - $all_mean}]
    set verdict [expr {abs($distance) <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%s port_clock %s %s: %d pin registers, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps;\
      mean of its %d registers %.1f ps, farthest %+.1f ps (%s), limit %.1f ps" \
      $verdict $clock $corner [llength $values] $low $mean $high [expr {$high - $low}] [llength [dict get $all $clock]] $all_mean $distance \
      [lindex $farthest 1] $limit]
  }
}
if {$failed > 0} {
  exit 1
}
