set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database $project_dir/build/flow/7_detail_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {![file exists $database]} {
  puts "FAIL database $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc check {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# OUTLINE AND UTILIZATION
# Utilization counts cells, taps and macros over the core. The floorplan
# starts at 52%, and placement adds taps, repair buffers and lockups.
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
check outline [expr {abs($ratio - 1.5) <= 0.03}] "core [um [$core dx]] x [um [$core dy]] um, ratio [format %.3f $ratio] (1.5 within 2%, long side east-west)"

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
check utilization [expr {$utilization >= 50.0 && $utilization <= 60.0}] "[format %.1f $utilization]% (52% at the floorplan, 50 to 60% once placed)"

# MACROS
set halo_x 4.0
set halo_y 2.0
set edge_rule 15.0
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  check "inside $name" $inside "([um [$box xMin]] [um [$box yMin]]) to ([um [$box xMax]] [um [$box yMax]])"

  set edge_ok 1
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
                    [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {[um $gap] > 0.1 && [um $gap] < $edge_rule} {
      set edge_ok 0
    }
  }
  check "edges $name" $edge_ok "flush with the core edge or $edge_rule um from it"

  # M4 pins on M4 tracks
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $track_origin) % $track_step != 0} {
      incr off_track
    }
  }
  check "grid $name" [expr {$off_track == 0 && [$inst getPlacementStatus] in {LOCKED FIRM}}] "$off_track pins off the M4 tracks, status [$inst getPlacementStatus]"

  # The pin edge faces open core with cells, never the core edge or another
  # macro, and most of the cells wired to the macro lie on that side.
  set orient [$inst getOrient]
  set pins_west [expr {$orient in {R0 MX}}]
  set reach [ord::microns_to_dbu 8.0]
  set x1 [expr {$pins_west ? [$box xMin] - $reach : [$box xMax]}]
  set x2 [expr {$pins_west ? [$box xMin] : [$box xMax] + $reach}]
  set open [expr {$x1 >= [$core xMin] && $x2 <= [$core xMax]}]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMax] > $x1 && [$obox xMin] < $x2 && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      set open 0
    }
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set front 0
  set back 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found && (($x < $centre_x) == $pins_west)} {
        incr front
      } elseif {$found} {
        incr back
      }
    }
  }
  set share [expr {$front + $back ? 100.0 * $front / ($front + $back) : 0.0}]
  check "orientation $name" [expr {$open && $share >= 40.0}] "$orient, pins [expr {$pins_west ? "west" : "east"}], [expr {$open ? "8 um open" : "blocked"}] in front, [format %.0f $share]% of connected cells in front"

  # keep-out: no standard cell within the halo
  set intruders 0
  set x1 [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
  set x2 [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
  set y1 [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
  set y2 [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
    }
  }
  check "keep-out $name" [expr {$intruders == 0}] "$intruders cells within $halo_x um (x) and $halo_y um (y)"
}

# PINS
set die [$block getDieArea]
set wrong {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          lappend wrong "$name ([[$box getTechLayer] getName])"
        }
        incr supply_pins
      }
    }
    continue
  }
  switch -regexp $name {
    {^m_axis_} {set side east}
    {^(m_axi_|clk_mem$)} {set side west}
    {^(cfg_|scan_|rst_n$|div_phase)} {set side south}
    default {set side none}
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set at [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$at ne $side || $layer > 7} {
      lappend wrong "$name ($at, M$layer)"
    }
  }
}
check pins [expr {[llength $wrong] == 0 && $supply_pins > 0}] "[llength [$block getBTerms]] ports, [llength $wrong] off their side or above M7, $supply_pins supply pin shapes on M7 [lrange $wrong 0 3]"

# SCAN CHAINS
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr flops
  } elseif {[string match DFF* $master_name]} {
    incr plain
  }
}
check "scan flops" [expr {$plain == 0}] "$flops scan flops, $plain flops without scan"

# The chain is walked from scan_in through SI and QN, and through lockup
# latches and the buffers that repair added, to scan_out.
proc next_stage {net chain} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        return [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master_name] && [$iterm isInputSignal]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list none {}]
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set steps 0
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    lassign [next_stage $net $chain] kind inst
    if {$kind eq "flop"} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
    } else {
      break
    }
  }
  if {$kind ne "end"} {
    set length 0
  }
  lappend lengths $length
  incr on_chains $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check chains [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "16 chains from scan_in to scan_out, $shortest to $longest flops"
check "chain cover" [expr {$on_chains == $flops}] "$on_chains of $flops scan flops on a chain"

# ROUTING LAYERS
# Signals stay on M1 to M7 in every routing setting of the flow. Port pins
# are held to M7 with the pin sides above.
set settings {}
set too_high {}
foreach file [glob -nocomplain $project_dir/flow/*.tcl $project_dir/flow/*.mk] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {set_routing_layers.*-signal\s+M(\d+)-M(\d+)} $line -> low high] ||
        [regexp {MAX_ROUTING_LAYER\s*\??=\s*M(\d+)} $line -> high]} {
      lappend settings "[file tail $file]:M$high"
      if {$high > 7} {
        lappend too_high "[file tail $file]:M$high"
      }
    }
  }
  close $handle
}
check "routing layers" [expr {[llength $settings] > 0 && [llength $too_high] == 0}] "top signal layer in the flow settings: [lsort -unique $settings]"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
