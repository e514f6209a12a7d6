# ARRAY FENCES
# The placer keeps the cells of a region's group inside its boxes and every
# other cell outside them. Each fence of the settings is a region and a
# group of the same name. A group holds the registers and clock gates of
# its modules, found by name (the first fence whose module matches takes
# the cell), every cell that layout added inside the region, and every cell
# whose loads all lie in the group or on its modules' macros: the logic
# between the registers, the macro address and data drivers, and the
# buffers that repair and the clock tree put on their nets. A cell that a
# repair put inside the region joins wherever its loads are, so that the
# legalizer does not push new buffers out to the nearest row outside.
# Each stage calls fence_adopt after it adds cells and before it legalizes.

proc fence_names {} {
  return [dict keys $::fences]
}

proc fence_group {name} {
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getName] eq $name} {
      return $group
    }
  }
  error "no group $name in the database"
}

proc fence_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return ""
  }
  return [$group getName]
}

proc fence_by_name {name} {
  set name [string map {\\ ""} $name]
  dict for {fence modules} $::fences {
    foreach module $modules {
      if {[string first $module $name] == 0} {
        return $fence
      }
    }
  }
  return ""
}

# Only cells that layout added, named neither by synthesis (_N_) nor after
# a module, join by place: the global placer lets other cells overlap a
# region's edge before it legalizes them.
proc fence_by_place {inst} {
  set name [$inst getName]
  if {![$inst isPlaced] || [regexp {^_[0-9]+_$} $name] || [regexp {^u_[a-z_]+[.\\]} $name]} {
    return ""
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence [fence_names] {
    foreach fence_box [[[ord::get_db_block] findRegion $fence] getBoundaries] {
      if {$x > [$fence_box xMin] && $x < [$fence_box xMax] && $y > [$fence_box yMin] && $y < [$fence_box yMax]} {
        return $fence
      }
    }
  }
  return ""
}

# The fence of all of a cell's loads, if they share one; else "".
proc fence_by_loads {inst} {
  set fence ""
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      incr loads
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} {
        set load_fence [fence_by_name [$load_inst getName]]
      } else {
        set load_fence [fence_of $load_inst]
      }
      if {$load_fence eq "" || ($fence ne "" && $load_fence ne $fence)} {
        return ""
      }
      set fence $load_fence
    }
  }
  return $fence
}

# Adds cells to the groups as above, until no more join. Returns the count
# of cells that joined.
proc fence_adopt {} {
  if {[dict size $::fences] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set joined 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set fence [fence_by_name [$inst getName]]
    if {$fence eq ""} {
      set fence [fence_by_place $inst]
    }
    if {$fence ne ""} {
      [fence_group $fence] addInst $inst
      incr joined
    } else {
      lappend candidates $inst
    }
  }
  while {1} {
    set added 0
    set left {}
    foreach inst $candidates {
      set fence [fence_by_loads $inst]
      if {$fence ne ""} {
        [fence_group $fence] addInst $inst
        incr added
      } else {
        lappend left $inst
      }
    }
    incr joined $added
    set candidates $left
    if {$added == 0} {
      break
    }
  }
  return $joined
}

proc fence_report {} {
  if {[dict size $::fences] == 0} {
    return "no fence"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set parts {}
  foreach fence [fence_names] {
    set count 0
    set area 0.0
    foreach inst [[fence_group $fence] getInsts] {
      incr count
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set box_area 0.0
    foreach box [[[ord::get_db_block] findRegion $fence] getBoundaries] {
      set box_area [expr {$box_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    lappend parts [format "%s %d cells of %.1f um2 in %.1f um2 (%.1f%%)" $fence $count $area $box_area \
      [expr {100.0 * $area / $box_area}]]
  }
  return "fences: [join $parts {; }]"
}
