source [file join [file dirname [info script]] common.tcl]

set step global
if {[info exists ::env(PLACE_STEP)]} {
  set step $::env(PLACE_STEP)
}

# GLOBAL PLACEMENT
# Cells go to at most 60% of a bin, which leaves room for the repair and
# hold buffers that follow.
if {$step eq "global"} {
  load_stage 4_scan_swap
  set_global_routing_layer_adjustment M2-M7 0.25
  global_placement -timing_driven -routability_driven -density 0.60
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
repair_design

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
