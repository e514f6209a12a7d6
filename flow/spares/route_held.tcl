source [file join [file dirname [info script]] settings.tcl]

# DESIGN
# A scratch session from the DEF: every wire that must stay is turned into
# special wiring, which the router keeps clear of and never moves, and only
# the nets listed are routed. Their wiring is then spliced into the DEF.
set input_def [setting HELD_INPUT $layout_dir/spares_placed.def]
set nets_file [setting HELD_NETS $layout_dir/spares_nets.txt]
set output_def [setting HELD_OUTPUT $layout_dir/spares_scratch.def]
set destroy_file [setting HELD_DESTROY ""]
foreach lef $lef_files {
  read_lef $lef
}
read_def $input_def
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set start [clock seconds]

set stream [open $nets_file]
set routed_nets [dict create]
foreach name [split [string trim [read $stream]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "held route: no net $name"
  }
  dict set routed_nets $name 1
}
close $stream

# Listed nets that lost a pin lose their wire too, and are routed anew.
# The others keep it, and the router extends it to their new pins.
if {$destroy_file ne ""} {
  set stream [open $destroy_file]
  foreach name [split [string trim [read $stream]] \n] {
    if {![dict exists $routed_nets $name]} {
      error "held route: $name is to be routed anew but is not listed"
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $stream
}

# HELD WIRES
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "held route: [$net getName] has pins but no wire, and is not listed"
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held route: $held nets held, [dict size $routed_nets] to route"

# ROUTE
global_route
detailed_route -droute_time_limit $route_time_limit -verbose 1
set drc_count [drt::detailed_route_num_drvs]
write_def $output_def
puts "held route: [expr {[clock seconds] - $start}] s, $drc_count router violations"
if {$drc_count > 0} {
  error "held route: $drc_count router violations"
}
