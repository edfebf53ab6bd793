source [file join [file dirname [info script]] common.tcl]

load_stage 5_place
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# CLOCK TREES
# A flop's tree is found by walking its clock net back through buffers,
# inverters and clock gates to the cell that roots it: one of the three
# clock muxes (clk_mem, clk_d2, clk_d4). The divider flops hang on the
# clk_mem mux, and in shift mode every mux passes scan_clk.
proc clock_root {net} {
  global root_of
  if {$net eq "NULL"} {
    return unconnected
  }
  set id [$net getId]
  if {[info exists root_of($id)]} {
    return $root_of($id)
  }
  set root [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* $master_name]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  set root_of($id) $root
  return $root
}

# ORDER
# Each tree is walked as a serpentine over strips ten rows (2.7 um) high, so
# that consecutive flops, and so each chain, stay close together. The strip
# sorts last, since lsort is stable and the last sort sets the order.
set core [$block getCoreArea]
set strip [um 2.7]
set trees {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set tree [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists members($tree)]} {
    lappend trees $tree
    set members($tree) {}
  }
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $strip}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend members($tree) [list $row $key $inst]
}
if {[llength $trees] > 3} {
  puts "Error: scan flops hang on [llength $trees] clock roots: $trees"
  exit 1
}
set order {}
foreach tree [lsort $trees] {
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $members($tree)]] {
    lappend order [list [lindex $item 2] $tree]
  }
  puts "SCAN tree $tree: [llength $members($tree)] flops"
}

# STITCH
# The lockup latch is open while the launching clock is low, so the next
# tree samples data that changed half a cycle after the launch edge.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set lockups 0
set report [open $flow_dir/reports/scan_chains.txt w]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members_of_chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set previous_tree ""
  set previous_inst ""
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
  foreach item $members_of_chain {
    lassign $item inst tree
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $report "  lockup [$latch getName] $previous_tree $tree"
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] [$inst getName]_qn]
    set previous_tree $tree
    set previous_inst $inst
    puts $report "  [$inst getName] $tree"
  }

  # scan_out is tied low in the RTL: move the port to the chain's last QN
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set driver [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    } elseif {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
}
close $report
puts "SCAN $chain_count chains of $base to [expr {$base + ($extra > 0)}] flops, $lockups lockup latches"

global_connect
save_stage 6_scan_stitch
