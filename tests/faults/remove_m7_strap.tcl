# Deliberate test bug: the westmost VDD strap on M7 is removed with its vias and its pin shape,
# as a grid whose M7 offset lost the first strap would be built. The rows between the west core
# edge and the fetch FIFO column have no other strap on M7.
set database $::env(FAULT_DB)
read_db $database
set block [ord::get_db_block]
set net [$block findNet VDD]

# WESTMOST STRAP
set strap ""
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    if {$strap eq "" || [$box xMin] < [$strap xMin]} {
      set strap $box
    }
  }
}
if {$strap eq ""} {
  puts "Error: no VDD strap on M7 in $database"
  exit 1
}
set x1 [$strap xMin]
set x2 [$strap xMax]

# VIAS TO THE STRAP
set vias {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box xMax] < $x1 || [$box xMin] > $x2} {
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[[$via getTopLayer] getName] eq "M7"} {
      lappend vias $box
    }
  }
}
foreach box $vias {
  odb::dbSBox_destroy $box
}
odb::dbSBox_destroy $strap

# PIN SHAPE
# Every strap on M7 is a shape of the one VDD pin, and a pin shape cannot be removed on its
# own, so the pin is made again without it.
set dropped 0
foreach bterm [$net getBTerms] {
  foreach pin [$bterm getBPins] {
    set kept {}
    foreach box [$pin getBoxes] {
      if {[$box xMin] == $x1 && [$box xMax] == $x2} {
        incr dropped
      } else {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $kept] == [llength [$pin getBoxes]]} {
      continue
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach box $kept {
      odb::dbBox_create $pin {*}$box
    }
    $pin setPlacementStatus $status
  }
}
if {$dropped != 1} {
  puts "Error: $dropped pin shapes on the strap, 1 expected"
  exit 1
}
puts "FAULT VDD strap on M7 at x = [ord::dbu_to_microns $x1] to [ord::dbu_to_microns $x2] um removed with [llength $vias] vias and its pin shape"

write_db $database.tmp
file rename -force $database.tmp $database
