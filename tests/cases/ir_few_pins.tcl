# Partition with supply pins on one strap in four

read_db $::env(S2AC_ODB)
set block [ord::get_db_block]

# Keep the pins of every fourth M5 strap
# The straps themselves stay, because PDNSim stops on a grid that falls apart
# and the check must fail on the drop rather than on connectivity.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set columns [lsort -integer -unique [lmap box [$bpin getBoxes] {$box xMin}]]
      set kept {}
      for {set index 0} {$index < [llength $columns]} {incr index 4} {
        lappend kept [lindex $columns $index]
      }
      set boxes {}
      foreach box [$bpin getBoxes] {
        if {[$box xMin] in $kept} {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }

      # Rebuild the pin from the kept shapes
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
      puts "damage: $net_name keeps [llength $boxes] pin shapes on [llength $kept] of [llength $columns] straps"
    }
  }
}

write_db $::env(S2AC_DAMAGED)
puts "damage: wrote $::env(S2AC_DAMAGED)"
