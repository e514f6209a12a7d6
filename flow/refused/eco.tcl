source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_corner_libraries
read_db $eco_start
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set start [clock seconds]
set db [ord::get_db]
set block [ord::get_db_block]
source $eco_change

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets whose pins change: a net that loses a pin is routed anew, one that
# only gains pins keeps its wire and is extended.
set lost [dict create]
set gained [dict create]
proc move_pin {iterm net} {
  global lost gained
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set lost [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set gained [$net getName] 1
}

# ANCHOR
# Spares and nets are chosen nearest the register whose clock leaf REFUSED
# takes, in the APB register file.
lassign $eco_register register_net register_master register_data clock_name
set clock_inst [find_inst $clock_name]
set anchor [center $clock_inst]

# FUNCTIONS
# Of the base nets that carry a function, the one whose driver is nearest.
set function_nets [dict create]
dict for {name nets} $eco_functions {
  set best ""
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no net $net_name in the base"
    }
    set gap 1e12
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance [center [$iterm getInst]] $anchor]
      }
    }
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  dict set function_nets $name $best
}
dict for {source entry} $eco_pins {
  lassign $entry inst_name pin
  dict set function_nets $source [[[find_inst $inst_name] findITerm $pin] getNet]
}

# SPARES
# The nearest unused spare of each cell; a spare is unused while its output
# is open.
set used [dict create]
proc take_spare {master_name} {
  global block anchor used
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master_name || [dict exists $used $name]} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    set gap [distance [center $inst] $anchor]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare $master_name"
  }
  dict set used [$best getName] 1
  return $best
}

# NEW NETS
set new_nets [dict create]
proc new_net {name} {
  global block new_nets eco_net_prefix
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block $eco_net_prefix$name]
    if {$net eq "NULL"} {
      error "eco: net $eco_net_prefix$name exists already"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# REGISTER
# REFUSED takes the clock leaf and the scan enable of its anchor register.
set register [take_spare $register_master]
set clock_net [[$clock_inst findITerm CLK] getNet]
set enable_net [[$clock_inst findITerm SE] getNet]
move_pin [$register findITerm CLK] $clock_net
move_pin [$register findITerm SE] $enable_net
move_pin [$register findITerm D] [new_net $register_data]
move_pin [$register findITerm QN] [new_net $register_net]

# GATES
set mapping {}
foreach gate $eco_gates {
  lassign $gate output master_name output_pin connections
  set inst [take_spare $master_name]
  lappend mapping "$output [$inst getName] $master_name"
  foreach {pin source} $connections {
    if {[dict exists $function_nets $source]} {
      set net [dict get $function_nets $source]
    } else {
      set net [new_net $source]
    }
    move_pin [$inst findITerm $pin] $net
  }
  move_pin [$inst findITerm $output_pin] [new_net $output]
}

# CUTS
foreach cut $eco_cuts {
  lassign $cut inst_name pin source
  move_pin [[find_inst $inst_name] findITerm $pin] [new_net $source]
}

# SCAN CHAIN
# REFUSED goes into the chain of its clock after the flip-flop nearest to
# it, so that scan stays full. Each scan flip-flop inverts, and the chain
# check takes the polarity from the chain's length.
set stream [open $eco_scan_report]
set chain_lines [split [string trim [read $stream]] \n]
close $stream
set clock_chain ""
set entries {}
foreach line $chain_lines {
  lassign $line chain clock name
  if {$name eq $clock_name} {
    set clock_chain $chain
  }
  lappend entries [list $chain $clock $name]
}
if {$clock_chain eq ""} {
  error "eco: $clock_name is on no scan chain"
}
set best ""
for {set k 0} {$k < [llength $entries] - 1} {incr k} {
  lassign [lindex $entries $k] chain clock name
  lassign [lindex $entries [expr {$k + 1}]] next_chain next_clock next_name
  if {$chain ne $clock_chain || $next_chain ne $clock_chain} {
    continue
  }
  set gap [distance [center [find_inst $name]] [center $register]]
  if {$best eq "" || $gap < $best_gap} {
    set best $k
    set best_gap $gap
  }
}
lassign [lindex $entries $best] chain clock before_name
lassign [lindex $entries [expr {$best + 1}]] chain clock after_name
set after_input [[find_inst $after_name] findITerm SI]
move_pin [$register findITerm SI] [$after_input getNet]
move_pin $after_input [dict get $new_nets $register_net]
set entries [linsert $entries [expr {$best + 1}] [list $clock_chain $clock [$register getName]]]
set stream [open $layout_dir/scan_chains.rpt w]
foreach entry $entries {
  puts $stream [join $entry " "]
}
close $stream

# TIES LEFT
# A tie net whose every load was taken is removed with its tie cell's
# output left open.
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if {[string match spare_*_tie_* $name] && [llength [$net getITerms]] == 1} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
    dict unset lost $name
    dict set removed_nets $name 1
  }
}

# SAVE
write_db $layout_dir/eco_placed.odb
write_def $layout_dir/eco_placed.def
set reroute [lsort [dict keys $lost]]
set extend {}
foreach name [lsort [concat [dict keys $gained]]] {
  if {![dict exists $lost $name]} {
    lappend extend $name
  }
}
set stream [open $layout_dir/eco_nets.txt w]
puts $stream [join [lsort -unique [concat $reroute $extend]] \n]
close $stream
set stream [open $layout_dir/eco_reroute.txt w]
puts $stream [join $reroute \n]
close $stream
set stream [open $layout_dir/eco_mapping.txt w]
puts $stream "# gate spare cell"
puts $stream "REFUSED [$register getName] $register_master"
puts $stream [join $mapping \n]
puts $stream "# scan: [$register getName] after $before_name, ahead of $after_name, chain $clock_chain"
close $stream
puts "eco: [dict size $used] spares, [llength $reroute] nets routed anew, [llength $extend] extended,\
  REFUSED [$register getName] after $before_name in chain $clock_chain"
