# CLOCK GATE TEST ENABLE
# Synthesis ties the test enable of each clock gate that it infers low. In
# scan shift every gate must pass the clock, so each such SE pin joins the
# scan_en port here, as the gates that the RTL places already do. A test
# enable on any other net than a tie-low cell or scan_en stops the stage.
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "gate_test_enable: $scan_enable_port drives nothing"
}
set joined 0
set already 0
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $enable_net} {
    incr already
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    error "gate_test_enable: [$inst getName]/SE is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], neither $scan_enable_port nor a tie-low cell"
  }
  dict set tie_nets [$net getName] 1
  $se disconnect
  $se connect $enable_net
  incr joined
}

# Tie cells that drive nothing now go.
set removed 0
foreach name [dict keys $tie_nets] {
  set net [$block findNet $name]
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "gate test enable: $joined clock gates joined to $scan_enable_port, $already already on it, $removed tie cells removed"
