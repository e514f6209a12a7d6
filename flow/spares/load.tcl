source [file join [file dirname [info script]] settings.tcl]

# DESIGN
# The placed spares with their spliced nets, as a database for finish.
set input_def [setting LOAD_INPUT $layout_dir/spares.def]
set output_db [setting LOAD_OUTPUT $layout_dir/spares.odb]
foreach lef $lef_files {
  read_lef $lef
}
read_def $input_def
set block [ord::get_db_block]

# SUPPLY PINS LAST
# A DEF lists the supply pins first, and a design read from it keeps that
# order, which the abstract follows. The flow made them last, so they are
# made again at the end to keep the abstract equal to release 1.1's.
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    set io_type [$bterm getIoType]
    set sig_type [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    if {$special} {
      $bterm setSpecial
    }
    foreach pin $pins {
      lassign $pin status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
}
write_db $output_db
