source [file join [file dirname [info script]] backend_common.tcl]

set step setup
if {[info exists ::env(ECO_STEP)]} {
  set step $::env(ECO_STEP)
}
set report $flow_dir/reports
array set stage_in {setup 10_route hold 11_1_eco_setup}
array set stage_out {setup 11_1_eco_setup hold 11_eco}

# TIMING ON THE ROUTED DATABASE
# Setup is judged at SS and hold at FF, each in a session of its own, with
# parasitics extracted from the routed wires.
load_backend $stage_in($step) extract
# The SS round repairs hold too: on the routed clock wires of route_2, 27
# endpoints missed hold at SS (clk_mem -35.3 ps) with setup met.
set sides [expr {$step eq "setup" ? {max min} : {min}}]
set before [report_slacks eco_${step}_before]
set failing 0
foreach clock {clk_mem clk_d2 clk_d4} {
  foreach side $sides {
    lassign [clock_slack $clock $side] worst total count
    incr failing $count
  }
}
puts "ECO $step at $corner: $failing failing endpoints"
if {$failing == 0} {
  save_stage $stage_out($step)
  exit
}

# NET SIGNATURES
# Every net whose pins change or whose cells move or change size loses its
# wires, so that the incremental routes reroute it.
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

# REPAIR
# The repair works on the extracted parasitics. Estimating them again from
# the global routes, as the first version of this stage did, hid the 27 hold
# misses of route_2 at SS, and repair_timing found nothing to do. New nets
# carry no wire load until the next extraction. Unchanged cells are locked
# through legalization, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
if {$step eq "setup"} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 5
} else {
  repair_timing -hold -hold_margin 5
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was($name)] && [lindex $was($name) 0] eq [[$inst getMaster] getName] &&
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
puts "ECO $step: [dict size $touched] nets rerouted"
# Global routing of the routed block counts the detailed wires as usage and
# stopped with congestion (GRT-0116) on route_2; the guides of the touched
# nets are still written, and the detailed router resolves the rest.
global_route -end_incremental -allow_congestion

# ROUTING
# The router routes every net that has guides, and the incremental global
# route leaves guides on all of them: run on route_2 with none touched, it
# routed the whole block again over its own wires (over a million markers at
# 30%, 34 GB). Only the touched nets keep their guides, and the others keep
# their wires.
if {[dict size $touched] == 0} {
  puts "ECO $step: no net changed, the routed database is kept"
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  save_stage $stage_out($step)
  exit
}
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net clearGuides
    incr cleared
  }
}
puts "ECO $step: guides cleared on $cleared untouched nets"
detailed_route \
  -output_drc $report/$stage_out($step)_drc.rpt \
  -output_maze $flow_dir/$stage_out($step)_maze.log \
  -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
save_stage $stage_out($step)

# The slack after the round comes from a fresh extraction in the next
# stage, or in the final views.
exit
