# Deliberate test bug: the rst_n pin is moved from the south edge to the same x on the
# north edge, as a pin constraint naming the wrong side would place it.
set database $::env(FAULT_DB)
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

set port [$block findBTerm rst_n]
if {$port eq "NULL" || [llength [$port getBPins]] != 1} {
  puts "Error: no single rst_n pin in $database"
  exit 1
}
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x1 [$box xMin]
set x2 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
if {[$box yMin] != [$die yMin]} {
  puts "Error: rst_n is not on the south edge"
  exit 1
}

# NORTH EDGE
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x1 [expr {[$die yMax] - $height}] $x2 [$die yMax]
$pin setPlacementStatus PLACED
puts "FAULT rst_n on [$layer getName] moved to y = [ord::dbu_to_microns [$die yMax]] um"

write_db $database.tmp
file rename -force $database.tmp $database
