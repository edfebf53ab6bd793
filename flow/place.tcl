source [file join [file dirname [info script]] common.tcl]

set step global
if {[info exists ::env(PLACE_STEP)]} {
  set step $::env(PLACE_STEP)
}

# BANK CHANNELS
# The row buffer banks face each other in pairs across a channel, west pair
# first. A channel is the rows between its two banks, listed south to north.
proc bank_channels {} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set channels {}
  foreach {west east} [lsort -integer -index 0 $banks] {
    set pair [list [lindex $west 1] [lindex $east 1]]
    set west [[lindex $pair 0] getBBox]
    set east [[lindex $pair 1] getBBox]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] &&
          [$box yMin] >= [$west yMin] && [$box yMax] <= [$west yMax]} {
        lappend rows [list [$box yMin] $row]
      }
    }
    lappend channels [list $pair [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]]
  }
  return $channels
}

proc rows_box {rows} {
  set first [[lindex $rows 0] getBBox]
  set last [[lindex $rows end] getBBox]
  return [list [$first xMin] [$first yMin] [$last xMax] [$last yMax]]
}

# The registers of a bank pin are the flops that reach it through gates
# only, from QN to an input pin or from the read data to D. ASAP7 flops have
# QN alone, so even the write data pass an inverter on the way.
proc pin_registers {iterm} {
  set forward [$iterm isOutputSignal]
  set queue [list [$iterm getNet]]
  set registers {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$pin isInputSignal] != $forward} {
        continue
      }
      if {[$master isSequential]} {
        if {!$forward || [[$pin getMTerm] getName] eq "D"} {
          lappend registers $inst
        }
        continue
      }
      foreach next_pin [$inst getITerms] {
        set next [$next_pin getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && [$next_pin isInputSignal] != $forward} {
          lappend queue $next
        }
      }
    }
  }
  return $registers
}

# Every register of one pair belongs to that pair's channel. The read
# address and the launch registers of the read data serve both pairs (luma
# comes from all four banks), so they belong to the east channel, on the side
# where the read data leave for the output formatter. Each register is
# listed with the mean height of the bank pins it serves.
proc channel_registers {channels} {
  set index 0
  foreach channel $channels {
    foreach bank [lindex $channel 0] {
      foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
          continue
        }
        set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        foreach inst [pin_registers $iterm] {
          dict lappend pairs $inst $index
          dict lappend heights $inst $y
        }
      }
    }
    incr index
  }
  set registers [lrepeat [llength $channels] {}]
  dict for {inst found} $pairs {
    set found [lsort -unique $found]
    set index [expr {[llength $found] == 1 ? $found : [llength $channels] - 1}]
    set ys [dict get $heights $inst]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lset registers $index [linsert [lindex $registers $index] end [list $inst $y]]
  }
  return $registers
}

# Each register goes to the row nearest the height of its pins, or the
# nearest row with room, from the west end of the row. A row takes registers
# up to half of its free width, which leaves the rest for the gates to the
# pins and for repair buffers.
proc place_registers {registers rows} {
  set row_height [[[lindex $rows 0] getBBox] dy]
  set first_y [[[lindex $rows 0] getBBox] yMin]
  foreach row $rows {
    set box [$row getBBox]
    set start($row) [$box xMin]
    set end($row) [$box xMax]
    set used($row) 0
    set row_at([$box yMin]) $row
  }
  lassign [rows_box $rows] x1 y1 x2 y2
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getBBox]
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [info exists row_at([$cell yMin])] &&
        [$cell xMin] >= $x1 && [$cell xMax] <= $x2} {
      set row $row_at([$cell yMin])
      if {[$cell xMin] == $start($row)} {
        set start($row) [$cell xMax]
      } else {
        set end($row) [$cell xMin]
      }
    }
  }
  foreach item [lsort -real -index 1 $registers] {
    lassign $item inst y
    set width [[$inst getMaster] getWidth]
    set nearest [expr {int(($y - $first_y) / $row_height)}]
    set found 0
    for {set step 0} {$step < 2 * [llength $rows] && !$found} {incr step} {
      set index [expr {$step % 2 ? $nearest + ($step + 1) / 2 : $nearest - $step / 2}]
      set row [lindex $rows $index]
      if {$index < 0 || $row eq "" || 2 * ($used($row) + $width) > $end($row) - $start($row)} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$start($row) + $used($row)}] [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr used($row) $width
      set found 1
    }
    if {!$found} {
      puts "Error: no room in the channel for [$inst getName]"
      exit 1
    }
  }
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  return $area
}

# Density counts the cells in a channel's rows over the rows' area less
# their taps.
proc channel_density {rows} {
  lassign [rows_box $rows] x1 y1 x2 y2
  set cells {}
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getBBox]
    if {[$inst isPlaced] && [$cell xMin] >= $x1 && [$cell xMax] <= $x2 && [$cell yMin] >= $y1 && [$cell yMax] <= $y2} {
      if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend taps $inst
      } else {
        lappend cells $inst
      }
    }
  }
  set free [expr {[dbu [expr {$x2 - $x1}]] * [dbu [expr {$y2 - $y1}]] - [cell_area $taps]}]
  return [list [llength $cells] [expr {100.0 * [cell_area $cells] / $free}] $free]
}

proc inside {inst rows} {
  lassign [rows_box $rows] x1 y1 x2 y2
  set cell [$inst getBBox]
  return [expr {[$cell xMin] >= $x1 && [$cell xMax] <= $x2 && [$cell yMin] >= $y1 && [$cell yMax] <= $y2}]
}

# GLOBAL PLACEMENT
# Cells go to at most 60% of a bin, which leaves room for the repair and
# hold buffers that follow.
if {$step eq "global"} {
  load_stage 4_scan_swap
  set_global_routing_layer_adjustment M2-M7 0.25

  # Synthesis leaves one tie-low cell for the unused write data of the banks
  # and the chroma line buffer, and one tie-high cell for the FIFO write
  # masks, each a single net across the die. Every tied pin gets its own tie
  # cell, which starts at the pin.
  repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
  repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

  # The bank registers are placed in their channels first and held FIRM
  # while the rest is placed around them. Regions over the channels were
  # tried first and failed: the placer judged its overflow by the small
  # regions, began its timing and routability passes while the core was
  # still crowded, inflated the cells by 14% and stopped on GPL-0307.
  set channels [bank_channels]
  set registers_by_channel [channel_registers $channels]
  set index 0
  foreach channel $channels registers $registers_by_channel {
    lassign $channel banks rows
    place_registers $registers $rows
    lassign [channel_density $rows] count density free
    lassign [rows_box $rows] x1 y1 x2 y2
    puts "PLACE bank_channel_$index [join [lmap bank $banks {$bank getName}] { }]"
    puts "PLACE bank_channel_$index [llength $registers] registers in [format %.1f $free] um2 of free rows\
 ([format %.2f [dbu [expr {$x2 - $x1}]]] x [format %.2f [dbu [expr {$y2 - $y1}]]] um), density [format %.1f $density]%"
    incr index
  }

  global_placement -timing_driven -routability_driven -density 0.60

  set index 0
  foreach channel $channels registers $registers_by_channel {
    foreach item $registers {
      [lindex $item 0] setPlacementStatus PLACED
    }
    lassign [channel_density [lindex $channel 1]] count density
    puts "PLACE bank_channel_$index after global placement $count cells, density [format %.1f $density]%"
    incr index
  }
  save_stage 5_place
  exit
}

# DETAILED PLACEMENT
# The chains are stitched by then, and scan_en, resets and configuration
# fan out to thousands of pins, so the nets are repaired before legalizing.
# Ports get their buffers only now, since stitching connects to the scan
# ports' own nets.
load_stage 6_scan_stitch
buffer_ports
estimate_parasitics -placement

# The bit readers' shifter selects fan out to 100 to 157 mux inputs, and
# one buffer on each gave 0.43 ns of slew on its routed net in full_1. The
# slew target is kept 20% below the Liberty limit here, and the ECO rounds
# repair what the routed wires still miss. A fan-out bound of 40 strung the
# selects through chains of BUFx2 and took clk_mem from +94.6 to -1.5 ps.
repair_design -slew_margin 20 -cap_margin 20

# Setup repair with placement wires and ideal clocks. The tree and its own
# repair follow, so no margin is asked for here.
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 7_detail_place

# PLACED TIMING
# Clocks are still ideal and the wires are estimated from the placement.
estimate_parasitics -placement
set report $flow_dir/reports/7_detail_place
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.checks.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.checks.rpt
report_tns -digits 1
report_wns -digits 1
proc clock_slack {clock} {
  set worst none
  set total 0.0
  if {[catch {find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1} paths]} {
    return [list $worst $total]
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $total]
}
foreach clock {clk_mem clk_d2 clk_d4} {
  lassign [clock_slack $clock] worst total
  puts "PLACE $clock wns [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] tns [format %.1f $total] ps"
}

# BANK ROW CROSSING
# A net whose pins lie both west and east of a bank, within the bank row's
# height, has to pass over it on M5 to M7.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
foreach bank $banks {
  set crossing([$bank getName]) 0
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  foreach bank $banks {
    set box [$bank getBBox]
    if {[lindex $xs 0] < [$box xMin] && [lindex $xs end] > [$box xMax] &&
        [lindex $ys 0] >= [$box yMin] && [lindex $ys end] <= [$box yMax]} {
      incr crossing([$bank getName])
    }
  }
}
set m6_tracks [expr {int([dbu [[[lindex $banks 0] getBBox] getDY]] / 0.064)}]
foreach bank $banks {
  set count $crossing([$bank getName])
  puts "PLACE DR-11 [$bank getName]: $count nets across, [format %.0f [expr {100.0 * $count / $m6_tracks}]]% of $m6_tracks M6 tracks"
}

# BANK CHANNELS
# What is left of each channel's rows is room for the hold buffers of the
# bank inputs, which come with the clock tree.
set channels [bank_channels]
set index 0
foreach channel $channels registers [channel_registers $channels] {
  set rows [lindex $channel 1]
  set held 0
  foreach item $registers {
    incr held [inside [lindex $item 0] $rows]
  }
  lassign [channel_density $rows] count density
  puts "PLACE bank_channel_$index $held of [llength $registers] registers inside, $count cells, density [format %.1f $density]%"
  incr index
}

# SIZE
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}
puts "PLACE cells $cells, cell area [format %.1f $area] um2"
report_design_area
