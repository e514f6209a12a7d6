source [file join [file dirname [info script]] .. flow settings.tcl]

# Hold buffers of a layout by the pin that their chain ends at, and the
# scan inputs behind them by whether the launching flip-flop shares the
# capturing one's clock net. DEF names the layout.
set def_file [setting DEF ""]
if {$def_file eq "" || ![file exists $def_file]} {
  puts "FAIL hold_classes: no layout (DEF '$def_file')"
  exit 1
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc chain_ends {net depth} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]] && $depth < 50} {
      set ends [concat $ends [chain_ends [output_net $inst] [expr {$depth + 1}]]]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend ends "flip-flop [[$iterm getMTerm] getName]"
    } elseif {[[$inst getMaster] isBlock]} {
      lappend ends macro
    } else {
      lappend ends logic
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend ends port
  }
  return $ends
}

# CLASSES
set buffers 0
set classes [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr buffers
  set net [output_net $inst]
  if {$net eq "NULL"} {
    dict incr classes "no output net"
    continue
  }
  dict incr classes [join [lsort -unique [chain_ends $net 0]] " and "]
}

# SCAN INPUTS BEHIND HOLD BUFFERS
set same 0
set other 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  set depth 0
  while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
    incr depth
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set driver [expr {$input eq "NULL" ? "NULL" : [driver_of $input]}]
  }
  if {$depth == 0 || $driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    incr same
  } else {
    incr other
  }
}

if {$buffers == 0} {
  puts "FAIL hold_classes: no instance named hold* in $def_file"
  exit 1
}
puts "hold buffers: $buffers"
dict for {class count} $classes {
  puts "  ends at $class: $count"
}
puts "scan inputs behind hold buffers: $same from the same clock net, $other from another"
