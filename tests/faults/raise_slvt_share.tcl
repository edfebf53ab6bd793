# Deliberate test bug: LVT cells are swapped to their SLVT twins, in database order, until
# 36% of the placed standard cells are SLVT, one point over the design's 35%.
set database $::env(FAULT_DB)
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# STANDARD CELLS
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# SWAP
set target [expr {int(ceil(0.36 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![string match *_L $name]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-2]_SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
if {$slvt < $target} {
  puts "Error: only $slvt of [llength $cells] cells can be SLVT"
  exit 1
}
puts "FAULT $swapped cells swapped to SLVT, $slvt of [llength $cells]"

write_db $database.tmp
file rename -force $database.tmp $database
