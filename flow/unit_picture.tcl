source [file join [file dirname [info script]] settings.tcl]

# OpenROAD cannot read the place and route tool's .odb, so the layout comes
# in as the DEF that the finish stage writes next to it.
foreach lef $lef_files {
  read_lef $lef
}
read_def [setting DEF $layout_dir/final.def]
set image [setting IMAGE build/pictures/units.png]
set shapes_file [file rootname $image].shapes
file mkdir [file dirname $image]
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

# CONNECTIVITY
# Neither the clock nor the scan chains carry a unit, so nets that reach a
# clock pin are left out, and scan pins count as no load.
proc clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return 1
  }
  return [expr {[[$mterm getMaster] isBlock] && [$mterm getName] eq "clk"}]
}

proc scan_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[[$mterm getMaster] isSequential] && [$mterm getName] in {SE SI}}]
}

set fanin [dict create]
set fanout [dict create]
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || 1 in [lmap iterm $iterms {clock_pin $iterm}]} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ![scan_pin $iterm]} {
      lappend loads [$iterm getInst]
    }
  }
  foreach load $loads {
    dict lappend fanin $load {*}$drivers
  }
  foreach driver $drivers {
    dict lappend fanout $driver {*}$loads
  }
}

# NAMED CELLS
# Flip-flops, macros and ties keep the unit as the first part of their name.
set unit [dict create]
set named {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z_]+)[.\\/]} [$inst getName] -> name]} {
    dict set unit $inst $name
    lappend named $inst
  }
}

# Spreads units from the named cells across the graph one level at a time.
# A cell reached at some level takes the unit that most of its neighbours
# on that level hold.
proc spread {graph seeds known} {
  set found [dict create]
  set frontier $seeds
  while {[llength $frontier] > 0} {
    set votes [dict create]
    foreach inst $frontier {
      set name [dict get $known $inst]
      if {![dict exists $graph $inst]} {
        continue
      }
      foreach next [dict get $graph $inst] {
        if {[dict exists $known $next] || [[$next getMaster] isSequential]} {
          continue
        }
        dict incr votes $next,$name
      }
    }
    set tally [dict create]
    dict for {key count} $votes {
      lassign [split $key ,] next name
      if {![dict exists $tally $next] || $count > [lindex [dict get $tally $next] 1]} {
        dict set tally $next [list $name $count]
      }
    }
    set frontier {}
    dict for {next best} $tally {
      dict set known $next [lindex $best 0]
      dict set found $next [lindex $best 0]
      lappend frontier $next
    }
  }
  return $found
}

# ATTRIBUTION
# Loads first. A cell whose output reaches no named cell (an output port
# buffer, a hold buffer on a scan path) takes the unit of its drivers.
set downstream [spread $fanin $named $unit]
set upstream [spread $fanout $named $unit]
set upstream_count 0
dict for {inst name} $upstream {
  if {![dict exists $downstream $inst]} {
    dict set downstream $inst $name
    incr upstream_count
  }
}
puts "units: [llength $named] cells by name,\
  [expr {[dict size $downstream] - $upstream_count}] by their loads, $upstream_count by their drivers"
set unit [dict merge $unit $downstream]

# SHAPES
set shapes [open $shapes_file w]
proc box {rect} {
  global micron
  return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $micron}] [expr {[$rect yMin] / $micron}] \
    [expr {[$rect xMax] / $micron}] [expr {[$rect yMax] / $micron}]]
}
puts $shapes "die [box [$block getDieArea]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    puts $shapes "macro [$master getName] [box [$inst getBBox]]"
    continue
  }
  set name -
  if {[string match spare_* [$inst getName]]} {
    set name spare
  } elseif {[dict exists $unit $inst]} {
    set name [dict get $unit $inst]
  }
  puts $shapes "cell $name [box [$inst getBBox]]"
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    puts $shapes "pin [box [$pin getBBox]]"
  }
}
close $shapes

# PICTURE
set command [list [setting PYTHON_EXE python3] $flow_dir/unit_picture.py --shapes $shapes_file --out $image \
  --size [setting IMAGE_SIZE 800]]
puts [exec {*}$command 2>@1]
