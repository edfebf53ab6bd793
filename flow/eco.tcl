source [file join [file dirname [info script]] backend_common.tcl]

set step setup
if {[info exists ::env(ECO_STEP)]} {
  set step $::env(ECO_STEP)
}
set report $flow_dir/reports
array set stage_in {setup 10_route hold 11_1_eco_setup shift 11_2_eco_hold route 11_3_eco_shift
                    touch_setup 11_eco touch_hold 12_1_touch_setup touch_shift 12_2_touch_hold
                    touch_route 12_3_touch_shift}
array set stage_out {setup 11_1_eco_setup hold 11_2_eco_hold shift 11_3_eco_shift route 11_eco
                     touch_setup 12_1_touch_setup touch_hold 12_2_touch_hold touch_shift 12_3_touch_shift
                     touch_route 12_touch}
array set stage_spef {setup 10_route hold 10_route shift 10_route
                      touch_setup 11_eco touch_hold 11_eco touch_shift 11_eco}
array set stage_unaccessed {route 11_eco_unaccessed.txt touch_route 12_touch_unaccessed.txt}

# TOUCH-UP ROUNDS
# The same rounds run once more on the routed ECO's own SPEF, without the
# clock step and the slew split. The clock step's faster masters are wider,
# so their nets are routed again, and in full_5 the new clock wires moved a
# scan link between g_lane[5] and g_lane[6] from +11.7 to -0.3 ps of hold at
# FF. The touch-up rounds change nothing when every check is met.
set kind [string map {touch_ ""} $step]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ROUTE OF THE CHANGED NETS
# The repair rounds leave their new and changed nets without wires, and only
# those are routed. Every net gets guides from a global route, and every
# other net keeps its wires, so that the router keeps them where they were
# unless a marker lies on them, and then moves them inside their guides.
# Routing the whole block again took 2 h 28 min in full_2 and left FF hold
# at -13.4 ps on moved wires. With the kept nets' guides cleared (full_3),
# the router could not move them, and the markers between them and the new
# nets stayed (317 after seven passes). On the flow's own gcd example
# (tests/eco_route/, runs/eco_route_probe.rst) twelve buffers routed to 0
# violations in four passes with guides kept, and 413 of the 419 kept nets
# kept their wires; with guides cleared 18 violations were left after 20.
# In eco_1, full_3, full_4 and full_4b the route stopped with DRT-1231 (a pin
# without an access point) on the SE or SI pin of a scan flop that no round
# had touched, although pin_access finds access points on them. The make
# rule then runs the stage again, and every net named in
# 11_eco_unaccessed.txt or 12_touch_unaccessed.txt (one pin a line, from the
# earlier attempts' logs) loses its wires as well.
# detailed_route runs its own pin access, so none is run ahead of it.
proc unaccessed_nets {file} {
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set block [ord::get_db_block]
  set in [open $file]
  while {[gets $in pin] >= 0} {
    set pin [string trim $pin]
    if {$pin eq ""} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {"\\" ""} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $in
      error "ECO route: pin $pin of $file is not in the design"
    }
    lappend nets [$iterm getNet]
  }
  close $in
  return $nets
}

# WIRE POINTS ON GCELL LINES
# In full_7 the six pins that stopped the route with DRT-1231 all had a kept
# wire split exactly on an edge of the router's workers, which lie on gcell
# lines, on the pin's M2 bar, with the preferred access point in the
# neighbouring worker (runs/full_7.rst, ECO route and DRT-1231). Every kept
# net with a wire point that lies on one of its pins and on any gcell line
# loses its wires before the first attempt. On a copy of full_7's
# 11_3_eco_shift that was 287 nets, and the route converged in its first
# attempt. The list of the earlier attempts' pins above stays as the
# fallback.
proc gcell_lines {lines} {
  set chosen {}
  foreach line $lines {
    dict set chosen $line 1
  }
  return $chosen
}

proc wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint_ext] 0 1]
    }
  }
  return $points
}

proc strip_gcell_line_nets {block} {
  set gcells [$block getGCellGrid]
  if {$gcells eq "NULL"} {
    error "ECO route: the routed database has no gcell grid"
  }
  set lines_x [gcell_lines [$gcells getGridX]]
  set lines_y [gcell_lines [$gcells getGridY]]
  set stripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set found ""
    foreach point [lsort -unique [wire_points [$net getWire]]] {
      lassign $point x y
      if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} {
        continue
      }
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  return $stripped
}

if {$kind eq "route"} {
  load_backend $stage_in($step) none
  set block [ord::get_db_block]
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  puts "ECO route: $open nets without wires"
  if {$open == 0} {
    save_stage $stage_out($step)
    exit
  }
  set stripped 0
  foreach net [unaccessed_nets $flow_dir/$stage_unaccessed($step)] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "ECO route: [$net getName] routed again (its pin stopped an earlier route with DRT-1231)"
      incr stripped
    }
  }
  set line_nets [strip_gcell_line_nets $block]
  puts "ECO route: $line_nets kept nets with a wire point on a pin and a gcell line routed again"
  remove_fillers
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 10 -congestion_report_file $report/$stage_out($step)_congestion.rpt
  set kept 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr kept
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr routed
    }
  }
  puts "ECO route: $routed nets to route ($line_nets on gcell lines, $stripped after DRT-1231), $kept nets keep their wires and guides"
  detailed_route \
    -output_drc $report/$stage_out($step)_drc.rpt \
    -output_maze $flow_dir/$stage_out($step)_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
  check_antennas -report_file $report/$stage_out($step)_antennas.rpt
  filler_placement $fillers
  check_placement -verbose
  global_connect
  save_stage $stage_out($step)
  exit
}

# TIMING ON THE ROUTED PARASITICS
# Setup and hold are repaired at SS, hold at FF, and hold in shift mode at FF
# with that mode's constraints (FLOW_SDC), each in a session of its own. In
# shift mode the capture paths between the clk_mem tree and the later clk_d2
# and clk_d4 trees all run on scan_clk, and missed hold by up to 55.8 ps at FF
# in full_1, where the functional mode has no same-edge check. Every round
# reads the routed database's SPEF (flow/extract.tcl, a session of its own
# because extraction drops the router's patches), so the nets that earlier
# rounds changed carry no wire load.
load_backend $stage_in($step) spef:$flow_dir/$stage_spef($step).spef
set sides [expr {$kind eq "setup" ? {max min} : {min}}]
set clocks [expr {$kind eq "shift" ? {scan_clk} : {clk_mem clk_d2 clk_d4}}]
set failing 0
foreach clock $clocks {
  foreach side $sides {
    lassign [clock_slack $clock $side] worst total count
    puts "TIMING eco_${step}_before $corner $clock $side wns $worst, $count failing endpoints"
    incr failing $count
  }
}

# SETUP MARGIN
# Setup is repaired up to 30 ps at SS, above the +28.2 ps that release 1.1
# signed off. With a margin of 5 ps, full_7's round started from -47.3 ps
# and ended at +28.2, while full_8's started from +16.5 ps and left it.
set setup_margin 30
if {$kind eq "setup"} {
  foreach clock $clocks {
    set short [llength [find_timing_paths -path_delay max -to [get_clocks $clock] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin]]
    puts "TIMING eco_${step}_before $corner $clock setup below $setup_margin ps: $short endpoints"
    incr failing $short
  }
}

# Slew and capacitance are repaired in every round: the routed wires of
# three placement buffers' nets (up to 157 loads) gave slews of 0.43 ns
# against the Liberty limit of 0.32 ns in full_1.
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "ECO $step at $corner: $failing failing endpoints, $slews slew and $caps capacitance violations"
if {$failing == 0 && $slews == 0 && $caps == 0} {
  save_stage $stage_out($step)
  exit
}

# NET SIGNATURES
# Every net whose pins change or whose cells move or change size loses its
# wires, so that the route round routes it.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set was([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_signature $net]
  }
}

# CLOCK BRANCHES
# The tree step balances its branches on placement estimates. Where routed
# sinks come within 5 ps of the window's upper bound, the buffers on their
# clock path are swapped to a faster master, one at a time, the best first,
# as long as no sink behind the buffer falls within 5 ps of the lower bound.
# The faster masters are wider, so legalization moves them and their nets are
# routed again; the touch-up rounds time the new wires. In full_4
# the g_lane[1] recon gates lay at 362.7 to 394.2 ps against 390 behind
# delaybuf_2_clk_mem, and BUFx12f on that buffer and on
# clkbuf_leaf_5_clk_mem_root took 14 ps off. Insertion is measured as the
# clock-tree check does (the latest rising arrival, derates taken off), and
# the SDC's derates are then set again.
proc clock_out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_in_iterm {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_branch_sinks {inst} {
  set net [clock_out_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend sinks {*}[clock_branch_sinks $load]
    } elseif {[$load isCore] || [$load isBlock]} {
      lappend sinks [get_pins [string map {\\ ""} [$load getName]]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc pin_arrival {object} {
  return [get_property $object arrival_max_rise]
}

proc late_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {pin_arrival $pin}]]
}

if {$step eq "setup"} {
  unset_timing_derate
  set db [ord::get_db]
  set sinks [clock_sinks]
  set faster {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  foreach {clock target} $clock_targets {
    set high [expr {$target + $clock_window - 5.0}]
    set floor [expr {$target - $clock_window + 5.0}]
    set late {}
    foreach sink [dict get $sinks $clock] {
      set pin [get_pins [lindex $sink 0]]
      if {[pin_arrival $pin] > $high} {
        lappend late $pin
      }
    }
    if {$late eq ""} {
      continue
    }
    # Clock path buffers of the late sinks, up to the clock mux
    set path {}
    foreach pin $late {
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set gate [[$net getFirstOutput] getInst]
        set master [[$gate getMaster] getName]
        if {![regexp {^(BUF|INV|ICG)} $master]} {
          break
        }
        if {[string match BUF* $master]} {
          dict set path [$gate getName] $gate
        }
        set input [clock_in_iterm $gate]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      }
    }
    set worst [late_arrival $late]
    puts "ECO clock: $clock, [llength $late] sinks over [format %.1f $high] ps (worst [format %.1f $worst]), [dict size $path] buffers on their paths"
    while {$worst > $high} {
      set best {}
      set best_worst $worst
      dict for {name gate} $path {
        set was_master [$gate getMaster]
        set behind [clock_branch_sinks $gate]
        foreach candidate $faster {
          if {$candidate eq [$was_master getName]} {
            continue
          }
          $gate swapMaster [$db findMaster $candidate]
          set now [late_arrival $late]
          set early [tcl::mathfunc::min {*}[lmap pin $behind {pin_arrival $pin}]]
          if {$now < $best_worst - 0.5 && $early >= $floor} {
            set best [list $gate $candidate]
            set best_worst $now
          }
          $gate swapMaster $was_master
        }
      }
      if {$best eq ""} {
        puts "ECO clock: $clock, no faster buffer brings the worst sink below [format %.1f $worst] ps"
        break
      }
      lassign $best gate candidate
      puts "ECO clock: [$gate getName] [[$gate getMaster] getName] -> $candidate, worst late sink\
 [format %.1f $worst] -> [format %.1f $best_worst] ps"
      $gate swapMaster [$db findMaster $candidate]
      dict unset path [$gate getName]
      set worst $best_worst
    }
  }

  # Slow leaves
  # Sinks of a leaf whose clock slew at SS comes within 3 ps of the 60 ps
  # limit (TT) get a BUFx12 of their own at their middle, unless the whole
  # leaf is slow. In full_4b the four registers 18 um from the driver of a
  # g_lane[6] payload-buffer leaf had 98.5 ps at SS, its other 16 at most 55.
  set slow_pins {}
  set slow_nets {}
  dict for {clock clock_pins} $sinks {
    foreach sink $clock_pins {
      set pin [get_pins [lindex $sink 0]]
      if {[get_property $pin slew_max] > 57.0} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend slow_pins [$net getName] $pin
        dict set slow_nets [$net getName] $net
      }
    }
  }
  set leaves 0
  dict for {name net} $slow_nets {
    set leaf_pins [dict get $slow_pins $name]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[llength $leaf_pins] >= $loads} {
      puts "ECO clock: leaf $name, all $loads sinks over 57 ps at SS, left as it is"
      continue
    }
    set xs {}
    set ys {}
    foreach pin $leaf_pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set before [late_arrival $leaf_pins]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $leaf_pins -location [list [dbu $x] [dbu $y]] \
      -buffer_name eco_leaf_$leaves -net_name eco_leaf_net_$leaves
    puts "ECO clock: leaf $name, [llength $leaf_pins] of $loads sinks over 57 ps at SS moved behind eco_leaf_$leaves,\
 latest arrival [format %.1f $before] -> [format %.1f [late_arrival $leaf_pins]] ps (new net without wire)"
    incr leaves
  }

  set in [open $sdc_file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
    }
  }
  close $in
}

# WIDE SLEW NETS
# A net with more than 32 loads and a load over the slew limit is split
# into groups of at most 32 loads by position, each behind a BUFx8 at the
# middle of its group. In full_4b repair_design instead put one BUFx24 in
# front of all 140 loads of g_lane[0]'s bit-reader offset[3] and timed its
# new net with no wire (the routed SPEF has none), and the route then gave
# those loads 0.358 ns against 0.32.
if {$step eq "setup"} {
  set report_file $report/11_eco_slew_[pid].txt
  report_check_types -max_slew -violators -format end > $report_file
  set wide {}
  set in [open $report_file]
  while {[gets $in line] >= 0} {
    if {![regexp {^(\S+/\S+)\s} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 33} {
      dict set wide [$net getName] $net
    }
  }
  close $in
  file delete $report_file
  set groups 0
  dict for {name net} $wide {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    set count [expr {([llength $loads] + 31) / 32}]
    set size [expr {([llength $loads] + $count - 1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [lmap load $group {lindex $load 2}] \
        -location [list [dbu $x] [dbu $y]] -buffer_name eco_split_${groups} -net_name eco_split_net_${groups}
      incr groups
    }
    puts "ECO slew: $name, [llength $loads] loads split into $count groups"
  }
}

# REPAIR
# The repair works on the extracted parasitics. Estimating them again from
# the global routes, as the first version of this stage did, hid the 27 hold
# misses of route_2 at SS. Unchanged cells are locked through legalization,
# so that only new and resized cells move.
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
if {$kind eq "setup"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
}
repair_timing -hold -hold_margin 5

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was($name)] && [lrange $was($name) 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists was($name)] ||
      $was($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![info exists pins($name)] || $pins($name) ne [net_signature $net])} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $step: [dict size $touched] nets changed"
save_stage $stage_out($step)
