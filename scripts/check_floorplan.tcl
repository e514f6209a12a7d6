source [file join [file dirname [info script]] .. flow settings.tcl]

# TARGETS
set target_aspect 1.4
set aspect_tolerance 0.02
set utilization_range {0.60 0.75}
set region_density_max 0.80
set keepout_min 4.5
set channel_range [setting CHANNEL_RANGE {52.0 58.0}]
set window_count 8
set track_grid 0.048                 ;# M4 pitch, the macro pins' layer
set row_min 14.0
set top_signal_layer M7
set supply_layers {M8 M9}
set supply_pin_layer M9
set chain_targets {core_clk 15 apb_clk 1}
set chain_balance 0.10

set stage [setting CHECK_STAGE place]
set def_file [setting DEF $layout_dir/$stage.def]
set passed 0
set failed 0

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

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlap_area {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

if {![file exists $def_file]} {
  verdict 0 input "$def_file not found"
  puts "$passed passed, $failed failed"
  exit 1
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] aspect \
  [format "die %.3f x %.3f um, height/width %.3f (target %.2f)" [um [$die dx]] [um [$die dy]] $aspect $target_aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] || [$master isEndCap]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f %% of the core %.3f x %.3f um (range %.0f to %.0f %%)" [expr {100 * $utilization}] \
  [um [$core dx]] [um [$core dy]] [expr {100 * $low}] [expr {100 * $high}]]

# MACROS
set window_macros {}
set block_macros {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {$name eq $window_macro} {
    lappend window_macros $inst
  } elseif {$name eq $block_macro} {
    lappend block_macros $inst
  }
}
verdict [expr {[llength $window_macros] == $window_count && [llength $block_macros] == 2}] macro_count \
  "[llength $window_macros] $window_macro, [llength $block_macros] $block_macro"

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {[llength $window_macros] > 0} {
  set lefts {}
  foreach inst $window_macros {
    lappend lefts [[$inst getBBox] xMin]
  }
  set middle [expr {([tcl::mathfunc::min {*}$lefts] + [tcl::mathfunc::max {*}$lefts]) / 2}]
}
set west_column {}
set east_column {}
set facing_faults {}
foreach inst $window_macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  # The pins are on the left edge in R0 and MX, on the right edge in MY and R180.
  set pins_east [expr {$orient in {MY R180}}]
  if {[$box xMin] < $middle} {
    lappend west_column $inst
    set faces [expr {$pins_east == 1}]
  } else {
    lappend east_column $inst
    set faces [expr {$pins_east == 0}]
  }
  if {!$faces || $orient ni {R0 MX MY R180}} {
    lappend facing_faults "[$inst getName] $orient"
  }
}
foreach inst $block_macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend facing_faults "[$inst getName] [$inst getOrient]"
  }
}
verdict [expr {[llength $facing_faults] == 0}] macro_orientation \
  [expr {[llength $facing_faults] ? "pins not toward the channel: $facing_faults" : "window pins face the channel, block buffer pins face west"}]

if {[llength $west_column] && [llength $east_column]} {
  set west_edge [tcl::mathfunc::max {*}[lmap inst $west_column {[$inst getBBox] xMax}]]
  set east_edge [tcl::mathfunc::min {*}[lmap inst $east_column {[$inst getBBox] xMin}]]
  set east_flush [expr {[$core xMax] - [tcl::mathfunc::max {*}[lmap inst $east_column {[$inst getBBox] xMax}]]}]
  set channel [um [expr {$east_edge - $west_edge}]]
  lassign $channel_range low high
  verdict [expr {$channel >= $low && $channel <= $high && [um $east_flush] < 0.1}] columns \
    [format "channel %.2f um (range %.0f to %.0f), east column %.3f um from the east core edge" $channel $low $high [um $east_flush]]
} else {
  verdict 0 columns "no two columns of $window_macro"
}

set grid_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {round([um [$box yMin]] * 1000) % round($track_grid * 1000) != 0} {
    lappend grid_faults [$inst getName]
  }
}
verdict [expr {[llength $grid_faults] == 0}] macro_grid \
  [expr {[llength $grid_faults] ? "pins off the $track_grid um track grid: $grid_faults" : "every macro origin on the $track_grid um M4 track grid"}]

# KEEP-OUTS
set keepout_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set want [list [expr {max([$core xMin], [$box xMin] - round($keepout_min * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - round($keepout_min * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round($keepout_min * $dbu))}] \
    [expr {min([$core yMax], [$box yMax] + round($keepout_min * $dbu))}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1] &&
        [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend keepout_faults [$inst getName]
  }
}
set intruders 0
foreach inst $cells {
  if {[[$inst getMaster] isEndCap] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[overlap_area $box [$area xMin] [$area yMin] [$area xMax] [$area yMax]] > 0} {
      incr intruders
      break
    }
  }
}
verdict [expr {[llength $keepout_faults] == 0 && $intruders == 0}] keepouts \
  "[llength $macros] macros, [llength $keepout_faults] without a $keepout_min um blockage, $intruders cells inside one"

set short_rows 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $row_min} {
    incr short_rows
  }
}
verdict [expr {$short_rows == 0}] rows "$short_rows rows under $row_min um"

# PINS
set west_order {}
set order [open $pin_order_file]
foreach line [split [read $order] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend west_order $line
  }
}
close $order

set west {}
set edge_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} || [$box isInverted]} {
    lappend edge_faults "[$bterm getName] unplaced"
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west [list [$bterm getName] [$box yMin]]
  } elseif {[$box yMin] != [$die yMin]} {
    lappend edge_faults "[$bterm getName] at [um [$box xMin]] [um [$box yMin]]"
  }
}
verdict [expr {[llength $edge_faults] == 0}] pin_edges \
  [expr {[llength $edge_faults] ? "off the west and south edges: [lrange $edge_faults 0 4]" : "all pins on the west and south edges"}]
set west_names [lmap entry [lsort -integer -decreasing -index 1 $west] {lindex $entry 0}]
set first_difference -1
for {set index 0} {$index < max([llength $west_names], [llength $west_order])} {incr index} {
  if {[lindex $west_names $index] ne [lindex $west_order $index]} {
    set first_difference $index
    break
  }
}
verdict [expr {$first_difference < 0}] pin_order \
  [expr {$first_difference < 0 ? "[llength $west_names] west pins north to south as [file tail $pin_order_file]" :
    "west pin [expr {$first_difference + 1}] is '[lindex $west_names $first_difference]', [file tail $pin_order_file] has '[lindex $west_order $first_difference]'"}]

# LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set signal_high [lindex [split $signal_layers -] 1]
set clock_high [lindex [split $clock_layers -] 1]
verdict [expr {[[$tech findLayer $signal_high] getRoutingLevel] <= $top_level && [[$tech findLayer $clock_high] getRoutingLevel] <= $top_level}] \
  routing_layers "signals $signal_layers, clocks $clock_layers (top $top_signal_layer)"

set supply_faults {}
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_faults "$name missing"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $layers $layer]} {
      lappend supply_faults "$name has no $layer straps"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne $supply_pin_layer} {
    lappend supply_faults "$name pins on [dict keys $pin_layers]"
  }
}
set loose_supply 0
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supply
    }
  }
}
if {$loose_supply > 0} {
  lappend supply_faults "$loose_supply cell supply pins on no net"
}
set high_signals 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_signals
      break
    }
  }
}
verdict [expr {[llength $supply_faults] == 0 && $high_signals == 0}] supply_layers \
  [expr {[llength $supply_faults] ? [join $supply_faults ", "] : "VDD and VSS straps on $supply_layers, pins on $supply_pin_layer, $high_signals signal nets above $top_signal_layer"}]

# REGIONS
if {$stage eq "place" && [llength $west_column] && [llength $east_column]} {
  set column_bottom [tcl::mathfunc::min {*}[lmap inst $window_macros {[$inst getBBox] yMin}]]
  set west_x [tcl::mathfunc::min {*}[concat [lmap inst $west_column {[$inst getBBox] xMin}] [lmap inst $block_macros {[$inst getBBox] xMin}]]]
  set regions [dict create \
    west [list [$core xMin] $column_bottom $west_x [$core yMax]] \
    channel [list $west_edge $column_bottom $east_edge [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] $column_bottom]]
  set figures {}
  set dense {}
  set region_rows [dict create]
  set region_used [dict create]
  dict for {region bounds} $regions {
    lassign $bounds x0 y0 x1 y1
    set row_area 0.0
    foreach row [$block getRows] {
      set row_area [expr {$row_area + [overlap_area [$row getBBox] $x0 $y0 $x1 $y1]}]
    }
    set used 0.0
    foreach inst $cells {
      set used [expr {$used + [overlap_area [$inst getBBox] $x0 $y0 $x1 $y1]}]
    }
    set density [expr {$row_area > 0 ? $used / $row_area : 0.0}]
    dict set region_rows $region $row_area
    dict set region_used $region $used
    lappend figures [format "%s %.1f %%" $region [expr {100 * $density}]]
    if {$density > $region_density_max} {
      lappend dense $region
    }
  }
  verdict [expr {[llength $dense] == 0}] region_density \
    "[join $figures {, }] of the rows (limit [expr {round(100 * $region_density_max)}] %)"

  # The west pins' registers and buffers need rows beside the pins.
  verdict [expr {[dict get $region_rows west] > 0 && [dict get $region_used west] > 0}] west_rows \
    [format "%.0f um2 of rows and %.0f um2 of cells west of the west column" \
      [expr {[dict get $region_rows west] / double([$block getDbUnitsPerMicron]) ** 2}] \
      [expr {[dict get $region_used west] / double([$block getDbUnitsPerMicron]) ** 2}]]

  # The array's flip-flops must stand in its fence, or where no fence is
  # drawn, in the regions that ARRAY_REGION names (by default the channel
  # and the west strip, so that the south strip keeps to the control units).
  set array_boxes [dict create channel [dict get $regions channel] west [dict get $regions west]]
  set fence_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $fence_boxes]} {
    set boxes $fence_boxes
    set where "the fence"
  } else {
    set names [setting ARRAY_REGION {channel west}]
    set boxes [lmap name $names {dict get $array_boxes $name}]
    set where [join $names " and "]
  }
  set array_flops 0
  set inside 0
  foreach inst $cells {
    if {![string match {u_array.*} [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr array_flops
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach bounds $boxes {
      lassign $bounds x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr inside
        break
      }
    }
  }
  set array_share_min [setting ARRAY_SHARE 0.95]
  set share [expr {$array_flops ? double($inside) / $array_flops : 0.0}]
  verdict [expr {$array_flops > 0 && $share >= $array_share_min}] array_region \
    [format "%d of %d array flip-flops (%.1f %%) in %s (at least %.0f %%)" $inside $array_flops \
      [expr {100 * $share}] $where [expr {100 * $array_share_min}]]
}

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Input port behind a net, through single-input cells and clock gates.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs [input_pins [$driver getInst]]
    set next NULL
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set next $iterm
      }
    }
    if {$next eq "NULL" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Whether a net reaches the port, directly or through buffers.
proc reaches_port {net port} {
  if {$net eq "NULL"} {
    return 0
  }
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|AND2)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_front [$output getNet]
            }
          }
        }
      }
    }
    set front $next_front
  }
  return 0
}

# Register that drives a net, through buffers and inverters.
proc register_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Register or port that feeds a scan input, through buffers and inverters.
proc scan_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp $::scan_cell_pattern [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

if {$stage eq "place"} {
  set scan_flops [dict create]
  foreach inst $cells {
    if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] $inst
    }
  }
  set chain_faults {}
  set next_of [dict create]
  dict for {name inst} $scan_flops {
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
      continue
    }
    if {[dict exists $next_of $source]} {
      lappend chain_faults "$source feeds two scan inputs"
    }
    dict set next_of $source $name
  }

  set lengths {}
  set lengths_by_clock [dict create]
  set clocks {}
  set chained 0
  set index 0
  while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    set current "scan_in\[$index\]"
    set length 0
    set chain_clocks {}
    while {[dict exists $next_of $current] && $length <= [dict size $scan_flops]} {
      set current [dict get $next_of $current]
      set inst [dict get $scan_flops $current]
      incr length
      dict set chain_clocks [source_port [[$inst findITerm CLK] getNet]] 1
    }
    incr chained $length
    if {$length == 0 || ![reaches_port [[$inst findITerm QN] getNet] "scan_out\[$index\]"]} {
      lappend chain_faults "chain $index does not reach scan_out\[$index\]"
    }
    if {[dict size $chain_clocks] > 1} {
      lappend chain_faults "chain $index mixes clocks [dict keys $chain_clocks]"
    }
    if {$length > 0} {
      set sync_end 0
      set upstream [register_behind [[$inst findITerm D] getNet]]
      if {$upstream ne "NULL"} {
        set sync_end [expr {[source_port [[$upstream findITerm CLK] getNet]] ne [lindex [dict keys $chain_clocks] 0]}]
      }
      foreach pattern $scan_sync_patterns {
        if {[string match $pattern [string map {\\ ""} $current]]} {
          set sync_end 1
        }
      }
      if {$sync_end} {
        lappend chain_faults "chain $index ends on the synchronizer stage $current"
      }
    }
    lappend lengths $length
    dict incr clocks [lindex [dict keys $chain_clocks] 0]
    dict lappend lengths_by_clock [lindex [dict keys $chain_clocks] 0] $length
    incr index
  }
  set unchained [expr {[dict size $scan_flops] - $chained}]
  set counts_ok [expr {[lsort -stride 2 $clocks] eq [lsort -stride 2 $chain_targets]}]
  verdict [expr {$counts_ok && $unchained == 0 && [llength $chain_faults] == 0}] scan_chains \
    "$index chains ($clocks), $unchained scan flops outside them[expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 3] {; }]" : ""}]"
  # Chains are balanced among those of one clock. The apb_clk domain holds
  # few flops, so its one chain is shorter, which costs no shift time.
  if {[llength $lengths]} {
    set worst 0.0
    set spans {}
    dict for {clock clock_lengths} $lengths_by_clock {
      set longest [tcl::mathfunc::max {*}$clock_lengths]
      set shortest [tcl::mathfunc::min {*}$clock_lengths]
      set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
      set worst [expr {max($worst, $spread)}]
      lappend spans [format "%s %d to %d" $clock $shortest $longest]
    }
    verdict [expr {$worst <= $chain_balance}] scan_balance \
      [format "%s, spread %.1f %% (limit %.0f %% among the chains of a clock)" [join $spans {, }] [expr {100 * $worst}] [expr {100 * $chain_balance}]]
  } else {
    verdict 0 scan_balance "no scan_in ports"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
