# ==============================================================================
# post_pdn.tcl : top supply pins on the bump layer alone
# ==============================================================================

# The grid builder also makes pins where straps and rails of lower layers
# meet the die edge. The supply enters only at the bumps on M9, so every
# other pin shape is removed.
set block [ord::get_db_block]
set removed 0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr removed
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if {$kept ne {}} {
        set pin [odb::dbBPin_create $bterm]
        foreach box $kept {
          odb::dbBox_create $pin {*}$box
        }
        $pin setPlacementStatus $status
      }
    }
  }
}
puts "Supply pins: $removed shapes below M9 removed"
