set database $::env(FIGURES_DB)
if {![file exists $database]} {
  puts "FAIL database $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc bar {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

# CELLS
# Standard cells are placed core cells with a signal pin. Taps, fill and
# decaps are physical cells and count toward utilization only.
set cells 0
set unplaced 0
set slvt 0
set physical 0
set macros 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set used [expr {$used + $area}]
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    incr physical
    if {![regexp {^(FILL|DECAP)} $name]} {
      set used [expr {$used + $area}]
    }
    continue
  }
  set used [expr {$used + $area}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}

# OUTLINE AND UTILIZATION
# Utilization counts cells, taps and macros over the core, as the floorplan does.
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
if {$width <= 0 || $height <= 0} {
  puts "FAIL the database has no core area"
  exit 1
}
set ratio [expr {$width / $height}]
set utilization [expr {100.0 * $used / ($width * $height)}]
puts "FIGURE core_width_um [format %.3f $width]"
puts "FIGURE core_height_um [format %.3f $height]"
puts "FIGURE outline_ratio [format %.4f $ratio]"
puts "FIGURE utilization_percent [format %.2f $utilization]"
bar outline_ratio [expr {abs($ratio - 1.5) <= 0.02 * 1.5}] "[format %.4f $ratio], 1.5:1 within 2%"

# SLVT SHARE
if {$cells == 0} {
  puts "FAIL no placed standard cell to count"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts "FIGURE slvt_cells $slvt"
puts "FIGURE slvt_percent [format %.2f $share]"
bar slvt_share [expr {$share <= 35.0}] "[format %.2f $share]% of $cells standard cells, 35% at most"

# CELL COUNT
# The planned 50,000 is a reported target, not a bar.
set planned 50000
puts "FIGURE placed_cells $cells"
puts "FIGURE placed_cells_percent_of_plan [format %.1f [expr {100.0 * $cells / $planned}]]"
puts "FIGURE unplaced_cells $unplaced"
puts "FIGURE physical_cells $physical"
puts "FIGURE macros $macros"

if {$failures > 0} {
  puts "FAIL design figures: $failures bars missed"
  exit 1
}
puts "PASS design figures"
