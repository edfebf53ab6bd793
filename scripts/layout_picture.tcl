# Writes die, core, macros, cells, blockages, pins and supply straps of a database as rectangles.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_RECTS) w]

proc put_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# OUTLINE
put_box $out die [$block getDieArea]
put_box $out core [$block getCoreArea]

# INSTANCES
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    put_box $out macro [$inst getBBox]
  } elseif {[string match TAPCELL* $name]} {
    put_box $out tap [$inst getBBox]
  } elseif {[string match SDFH* $name] || [string match DFF* $name] || [string match DLL* $name]} {
    put_box $out flop [$inst getBBox]
  } else {
    put_box $out cell [$inst getBBox]
  }
}

# BLOCKAGES AND PINS
foreach blockage [$block getBlockages] {
  put_box $out [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $out pin $box
    }
  }
}

# SUPPLY STRAPS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        put_box $out "supply_[[$box getTechLayer] getName]" $box
      }
    }
  }
}
close $out
