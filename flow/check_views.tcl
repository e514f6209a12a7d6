source [file join [file dirname [info script]] settings.tcl]

set views_dir [setting VIEWS_DIR build/views]
set check_dir [setting CHECK_DIR build/views_check]
set parts [setting CHECK_PARTS {lef liberty corners parasitics constraints}]
set modes {func shift}
set corner_ratio_max 0.9             ;# fast over slow clock-to-output
set apb_clock_ports {apb_* {scan_in[15]} {scan_out[15]}}   ;# chain 15 runs on apb_clk
set held_ports {scan_en test_mode}   ;# case analysis in the functional mode
# The scan outputs pass an AND with test_mode, so the functional views hold
# them at 0 and give them no arc.
for {set chain 0} {$chain < 16} {incr chain} {
  lappend held_ports "scan_out\[$chain\]"
}
set reset_ports {core_rst_n apb_rst_n}
set clock_ports {core_clk apb_clk}
set passed 0
set failed 0
file mkdir $check_dir

proc verdict {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc first_few {items} {
  return "[lrange $items 0 4][expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]"
}

proc port_clock {port} {
  foreach pattern $::apb_clock_ports {
    if {$port eq $pattern || [string match $pattern $port]} {
      return apb_clk
    }
  }
  return core_clk
}

# INPUTS
set netlist_file $views_dir/$design.v
set lef_file $views_dir/$design.lef
set missing {}
foreach file [list $netlist_file $lef_file $views_dir/${design}_slow.lib $views_dir/${design}_fast.lib \
                $views_dir/${design}_slow.spef $views_dir/${design}_fast.spef \
                {*}[lmap mode $modes {string cat $views_dir/${design}_$mode.sdc}]] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
verdict [expr {[llength $missing] == 0}] inputs \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlist, LEF, Liberty and SPEF of both corners, SDC of both modes"}]
if {[llength $missing] > 0} {
  finish
}

# PORTS
# The header of the logical netlist gives every port, bit by bit.
set stream [open $netlist_file]
set declarations {}
set port_direction [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
    lappend declarations [list $direction $high $low $name]
    if {$high eq ""} {
      dict set port_direction $name $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set port_direction "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|[A-Za-z]\w*_ASAP7)} $line]} {
    break
  }
}
close $stream
set ports [lsort [dict keys $port_direction]]
verdict [expr {[llength $ports] > 0}] ports "[llength $ports] ports in [file tail $netlist_file]"

# ABSTRACT
if {"lef" in $parts} {
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  set pins [dict create]
  set obstructions [dict create]
  set pin ""
  set in_obs 0
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set die_width [lindex $words 1]
        set die_height [lindex $words 3]
      }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin {use SIGNAL shapes {}}
      }
      USE {
        if {$pin ne ""} {
          dict set pins $pin use [lindex $words 1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$in_obs} {
          dict lappend obstructions $layer [lrange $words 1 4]
        } elseif {$pin ne ""} {
          dict with pins $pin {
            lappend shapes [list $layer {*}[lrange $words 1 4]]
          }
        }
      }
      OBS {
        set in_obs 1
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }

  set lef_signals [lsort [lmap name [dict keys $pins] {
    expr {[dict get $pins $name use] in {POWER GROUND} ? [continue] : $name}
  }]]
  set only_netlist [lmap name $ports {expr {$name in $lef_signals ? [continue] : $name}}]
  set only_lef [lmap name $lef_signals {expr {[dict exists $port_direction $name] ? [continue] : $name}}]
  verdict [expr {[llength $only_netlist] + [llength $only_lef] == 0}] lef_pins \
    [expr {[llength $only_netlist] + [llength $only_lef] == 0 ? "[llength $lef_signals] signal pins, one for each port" :
      "without pin: [first_few $only_netlist]; without port: [first_few $only_lef]"}]

  # The pins of pin_order.cfg are on M4 at the west edge, north to south, and all others on M5 at the south edge.
  set order {}
  set stream [open $pin_order_file]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend order $line
    }
  }
  close $stream
  set faults {}
  set west {}
  foreach name $lef_signals {
    set side [expr {$name in $order ? "west" : "south"}]
    set layer [expr {$side eq "west" ? $west_pin_layer : $south_pin_layer}]
    set shapes [dict get $pins $name shapes]
    if {[llength $shapes] == 0} {
      lappend faults "$name has no shape"
      continue
    }
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      set on_edge [expr {$side eq "west" ? $x0 == 0 : $y0 == 0}]
      if {$shape_layer ne $layer || !$on_edge} {
        lappend faults "$name on $shape_layer at ($x0, $y0), not $side on $layer"
      }
    }
    if {$side eq "west"} {
      lappend west [list $name [lindex $shapes 0 2]]
    }
  }
  verdict [expr {[llength $faults] == 0}] lef_edges \
    [expr {[llength $faults] ? [first_few $faults] :
      "[llength $west] pins west on $west_pin_layer, [expr {[llength $lef_signals] - [llength $west]}] south on $south_pin_layer"}]

  set west_names [lmap entry [lsort -real -decreasing -index 1 $west] {lindex $entry 0}]
  verdict [expr {$west_names eq $order}] lef_order \
    [expr {$west_names eq $order ? "[llength $west_names] west pins north to south as [file tail $pin_order_file]" :
      "west pins differ from [file tail $pin_order_file]"}]

  # Each supply pin is a set of M9 straps that run the full height of the block.
  set faults {}
  set straps {}
  foreach {name use} [list $power_net POWER $ground_net GROUND] {
    if {![dict exists $pins $name] || [dict get $pins $name use] ne $use} {
      lappend faults "no $use pin $name"
      continue
    }
    set count 0
    foreach shape [dict get $pins $name shapes] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne $top_supply_layer} {
        lappend faults "$name has a shape on $layer"
      } elseif {$y0 == 0 && $y1 == $die_height} {
        incr count
      }
    }
    if {$count == 0} {
      lappend faults "$name has no strap across the block"
    }
    lappend straps "$count $name"
  }
  verdict [expr {[llength $faults] == 0}] lef_supply \
    [expr {[llength $faults] ? [first_few $faults] : "[join $straps {, }] straps on $top_supply_layer, ${die_width} x ${die_height} um"}]

  # M1 to M8 are blocked over the whole die, and M9 carries no obstruction.
  set faults {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    set whole 0
    foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= 0 && $y0 <= 0 && $x1 >= $die_width && $y1 >= $die_height} {
        set whole 1
      }
    }
    if {!$whole} {
      lappend faults "$layer not blocked over the die"
    }
  }
  if {[dict exists $obstructions $top_supply_layer]} {
    lappend faults "obstruction on $top_supply_layer"
  }
  verdict [expr {[llength $faults] == 0}] lef_obstructions \
    [expr {[llength $faults] ? [first_few $faults] : "M1 to M8 blocked over the die, none on $top_supply_layer"}]
}

# LIBERTY
define_corners slow fast
set model_ports [dict create]
if {"liberty" in $parts || "corners" in $parts} {
  foreach corner {slow fast} {
    set file $views_dir/${design}_$corner.lib
    if {[catch {read_liberty -corner $corner $file} message]} {
      verdict 0 liberty_$corner "$file does not load: $message"
      continue
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {[llength $cell] == 0} {
      verdict 0 liberty_$corner "no cell ${design}_$corner/$design"
      continue
    }
    set arcs [dict create]
    foreach arc_set [[lindex $cell 0] timing_arc_sets] {
      set from [$arc_set from]
      dict lappend arcs [get_name [$arc_set to]] \
        [list [$arc_set role] [expr {$from eq "NULL" ? "" : [get_name $from]}]]
    }
    set lib_ports [lmap pin [get_lib_pins ${design}_$corner/$design/*] {
      expr {[$pin is_bus] ? [continue] : [get_name $pin]}
    }]
    dict set model_ports $corner [list [lsort $lib_ports] $arcs]
    verdict [expr {[lsort $lib_ports] eq $ports}] liberty_$corner \
      "[file tail $file] loads, [llength $lib_ports] pins against [llength $ports] ports"
  }
}

# CORNERS
# A top built from both models sees the clock-to-output of each corner.
if {"corners" in $parts} {
  read_lef [lindex $lef_files 0]
  read_lef $lef_file
  set wrapper $check_dir/views_top.v
  set stream [open $wrapper w]
  puts $stream "module views_top ([join [lmap entry $declarations {lindex $entry 3}] {, }]);"
  foreach entry $declarations {
    lassign $entry direction high low name
    puts $stream "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
  }
  puts $stream "  $design u_block ([join [lmap entry $declarations {
    set name [lindex $entry 3]
    string cat ".$name\($name\)"
  }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design views_top
  foreach clock $clock_ports {
    create_clock -name $clock -period 1000 [get_ports $clock]
  }
  set_propagated_clock [all_clocks]

  set faults {}
  set ratios {}
  foreach port $ports {
    if {[dict get $port_direction $port] ne "output" || $port in $held_ports} {
      continue
    }
    foreach side {max min} {
      set arrival($side) {}
      foreach corner {slow fast} {
        set path [lindex [find_timing_paths -from [get_clocks [port_clock $port]] -to [get_ports $port] \
                            -path_delay $side -scenes $corner -unconstrained] 0]
        lappend arrival($side) [expr {$path eq "" ? "" : [sta::time_sta_ui [$path data_arrival_time]]}]
      }
    }
    lassign $arrival(max) slow_max fast_max
    lassign $arrival(min) slow_min fast_min
    if {$slow_max eq "" || $fast_max eq ""} {
      lappend faults "$port has no clocked path"
    } elseif {$fast_max > $corner_ratio_max * $slow_max || $fast_min >= $slow_min} {
      lappend faults [format "%s %.1f/%.1f ps fast, %.1f/%.1f ps slow" $port $fast_min $fast_max $slow_min $slow_max]
    } else {
      lappend ratios [list [expr {$fast_max / $slow_max}] $port $fast_max $slow_max]
    }
  }
  set worst [lindex [lsort -real -decreasing -index 0 $ratios] 0]
  verdict [expr {[llength $faults] == 0 && [llength $ratios] > 0}] corners \
    [expr {[llength $faults] ? "clock-to-output not faster at fast: [first_few $faults]" :
      [format "%d outputs faster at fast, at most %.2f of slow (%s, %.1f against %.1f ps)" \
         [llength $ratios] {*}$worst]}]
}

# PARASITICS
# Only nets with a load need parasitics. Nets keep the names of their ports,
# so an input whose net has no load is read by nothing.
set unread {}
if {"parasitics" in $parts || "liberty" in $parts || "constraints" in $parts} {
  foreach lib $liberty_files {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
  }
  if {"corners" ni $parts} {
    foreach lef $lef_files {
      read_lef $lef
    }
  } else {
    foreach lef [lrange $lef_files 1 end] {
      read_lef $lef
    }
  }
  read_verilog $netlist_file
  link_design $design
  foreach port $ports {
    if {[dict get $port_direction $port] eq "input"} {
      set net [get_nets -quiet $port]
      if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        lappend unread $port
      }
    }
  }
}

if {"parasitics" in $parts} {
  foreach corner {slow fast} {
    set file $views_dir/${design}_$corner.spef
    read_spef -name $corner $file
    with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
    set loaded {}
    set unloaded 0
    foreach line [split $text "\n"] {
      set pin [string trim $line]
      if {$pin eq "" || [string match Found* $pin]} {
        continue
      }
      set object [get_pins -quiet $pin]
      if {[llength $object] == 0} {
        set object [get_ports -quiet $pin]
      }
      set net [get_nets -quiet -of_objects $object]
      if {[llength $object] == 0} {
        lappend loaded "$pin (not found)"
      } elseif {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend loaded $pin
      } else {
        incr unloaded
      }
    }
    set partial unknown
    regexp {Found (\d+) partially unannotated} $text -> partial
    set stream [open $file]
    set net_count 0
    while {[gets $stream line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        incr net_count
      }
    }
    close $stream
    set clean [expr {[llength $loaded] == 0 && $partial eq "0"}]
    verdict $clean parasitics_$corner \
      [expr {!$clean ? "loaded nets without parasitics: [first_few $loaded], $partial partial" :
        "[file tail $file] has $net_count nets and covers every loaded net ($unloaded drivers without load)"}]
  }
}

# CONSTRAINTS
# The SDC of each mode is read over the one before, which shows that every
# name in it resolves on the logical netlist, not how the mode times. With
# the block's model loaded too, current_design draws STA-0347, which is
# harmless.
if {"constraints" in $parts} {
  foreach mode $modes {
    set file $views_dir/${design}_$mode.sdc
    if {[catch {with_output_to_variable messages [list read_sdc $file]} error]} {
      verdict 0 constraints_$mode "[file tail $file] does not load: $error"
      continue
    }
    set complaints [lmap line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $messages] {
      expr {[string match {*STA-0347*} $line] ? [continue] : $line}
    }]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    verdict [expr {[llength $complaints] == 0 && $clocks eq [lsort $clock_ports]}] constraints_$mode \
      [expr {[llength $complaints] ? [first_few $complaints] : "[file tail $file] loads, clocks $clocks"}]
  }
}

# ARCS
# In the functional mode every port is timed against its clock: inputs by
# setup and hold, outputs from the clock edge. The resets keep setup only,
# and ports that are held or that nothing reads have no arc.
if {"liberty" in $parts} {
  dict for {corner model} $model_ports {
    lassign $model $lib_ports arcs
    set faults {}
    foreach port $lib_ports {
      set clock [port_clock $port]
      set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
      set roles [lsort -unique [lmap arc $found {
        lassign $arc role from
        expr {$from eq $clock || $role in {{min clock tree path} {max clock tree path}} ? $role : [continue]}
      }]]
      set strangers [lsort -unique [lmap arc $found {
        lassign $arc role from
        expr {$from in $clock_ports && $from ne $clock ? $from : [continue]}
      }]]
      if {$port in $clock_ports} {
        set needed {period width}
      } elseif {$port in $held_ports || $port in $unread} {
        set needed {}
      } elseif {$port in $reset_ports} {
        set needed {setup}
      } elseif {[dict get $port_direction $port] eq "input"} {
        set needed {hold setup}
      } else {
        set needed {{Reg Clk to Q}}
      }
      set lacking [lmap role $needed {expr {$role in $roles ? [continue] : $role}}]
      if {[llength $needed] == 0 && [llength $found] > 0} {
        lappend faults "$port has arcs but is [expr {$port in $held_ports ? "held" : "unread"}]"
      } elseif {[llength $lacking] > 0} {
        lappend faults "$port lacks [join $lacking {, }] to $clock"
      } elseif {[llength $strangers] > 0} {
        lappend faults "$port has arcs to $strangers"
      } elseif {$port in $reset_ports && "hold" in $roles} {
        lappend faults "$port has a hold arc"
      }
    }
    verdict [expr {[llength $faults] == 0}] arcs_$corner \
      [expr {[llength $faults] ? [first_few $faults] :
        "every port timed against its clock, apart from [llength $held_ports] held and [llength $unread] unread inputs"}]
  }
}

finish
