set check_name running_best

# EXCEPTIONS AS READ
# Each exception command is wrapped before the SDC is read, so that the
# lists it was given are seen after the SDC's own variables are expanded.
# The call is built with linsert rather than {*}, because OpenSTA reads the
# text of every frame on the stack as a list to find the SDC line.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command ::checks_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND [info script] $args]
    uplevel 1 [linsert $args 0 ::checks_COMMAND]
  }]
}

source [file join [file dirname [info script]] load_layout.tcl]

# SLACK
set group running_best
set slack_min 0                      ;# ps at SS
set failed 0
set paths [find_timing_paths -path_group $group -scenes slow -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  check_fail $group "no path in group $group at slow"
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set verdict [expr {$slack >= $slack_min ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failed
}
puts [format "%s %s slack: %.1f ps at slow (SS), from %s to %s" $verdict $group $slack \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# EXCEPTIONS ON THE LOOP
set best_pattern {u_cost\.best_}
set best_cells [get_cells -quiet -filter "full_name =~ u_cost.best_*" *]
if {[llength $best_cells] == 0} {
  check_fail $group "no register matches $best_pattern"
}
set best_clocks {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock] {
    if {[regexp $best_pattern [get_full_name $cell]]} {
      lappend best_clocks [get_full_name $clock]
      break
    }
  }
}

# The names in an option's value, objects or patterns alike
proc value_names {value} {
  set names {}
  foreach item $value {
    if {[regexp {^_[0-9a-f]+_p_} $item]} {
      lappend names [get_full_name $item]
    } else {
      lappend names $item
    }
  }
  return $names
}

# An exception touches the loop when it names one of its registers, or when
# it is given by clocks alone and one end takes in the loop's clock.
set touching {}
foreach entry $exceptions {
  lassign $entry command file arguments
  set named {}
  set ends [dict create from {} to {}]
  set objects 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {![regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge end]} {
      continue
    }
    incr index
    set value [lindex $arguments $index]
    foreach name [value_names $value] {
      if {[regexp $best_pattern $name]} {
        lappend named $name
      }
    }
    foreach item $value {
      if {[regexp {^_[0-9a-f]+_p_Clock} $item]} {
        dict lappend ends $end [get_full_name $item]
      } else {
        incr objects
      }
    }
  }
  set reason ""
  if {[llength $named] > 0} {
    set reason "names [lindex $named 0]"
  } elseif {$objects == 0} {
    foreach end {from to} {
      set clocks [dict get $ends $end]
      foreach clock $best_clocks {
        if {[llength $clocks] == 0 || $clock in $clocks} {
          set reason "takes in every $clock register at its -$end end"
        }
      }
    }
  }
  if {$reason ne ""} {
    lappend touching "$command in [file tail $file] $reason"
  }
}

set checked [llength $exceptions]
if {[llength $touching] == 0} {
  puts "PASS $group exceptions: none of the $checked false paths, multicycle paths and delay bounds read\
    touches the [llength $best_cells] registers of $best_pattern"
} else {
  incr failed
  puts "FAIL $group exceptions: [llength $touching] of $checked touch the loop: [join [lrange $touching 0 4] {; }]"
}
if {$failed > 0} {
  exit 1
}
