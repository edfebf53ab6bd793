source [file join [file dirname [info script]] backend_common.tcl]

load_backend 8_1_cts_tree placement
set block [ord::get_db_block]
set chain_count 16
set column_width [um 20]

# CHAINS
# Placement repair buffered some QN nets, so a link can run through
# buffers before it reaches the next SI. The walk follows them.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) ||
        ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      lappend found [list pin $iterm]
    } elseif {[string match BUF* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Each chain is read as segments of flops between its ends and lockup
# latches. The net that each flop's successor hangs on is kept as the
# flop's scan net, buffer output or not.
proc chain_segments {chain} {
  global scan_net lockups
  set block [ord::get_db_block]
  set lockups {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {}
  set segment {}
  set previous ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan loads on [$net getName]"
    }
    lassign [lindex $loads 0] kind load
    if {$previous ne ""} {
      set scan_net([$previous getName]) [$load getNet]
    }
    if {$kind eq "port"} {
      break
    }
    set previous [$load getInst]
    if {[string match scan_lockup_* [$previous getName]]} {
      lappend lockups [$previous getName]
      lappend segments $segment
      set segment {}
      set net [[$previous findITerm Q] getNet]
    } else {
      lappend segment $previous
      set net [[$previous findITerm QN] getNet]
    }
  }
  lappend segments $segment
  return $segments
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc link_length {from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc path_figures {flops} {
  set length 0
  set changes 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr length [link_length $from $to]
    if {[leaf_of $from] ne [leaf_of $to]} {
      incr changes
    }
  }
  return [list $length $changes]
}

# LEAF ARRIVALS
# Mean clock arrival of the registers on each leaf net, at the corner the
# step runs in (FF, where hold is repaired). STA names carry no escapes.
# The divider flops are no clock sinks, so their leaf counts as earliest.
set sum_arrival [dict create]
dict for {clock sinks} [clock_sinks] {
  foreach sink $sinks {
    set sink_arrival([lindex $sink 0]) [lindex $sink 1]
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [string map {\\ ""} [$inst getName]]/CLK
  if {[info exists sink_arrival($pin)]} {
    dict lappend sum_arrival [leaf_of $inst] $sink_arrival($pin)
  }
}
dict for {leaf times} $sum_arrival {
  set leaf_arrival($leaf) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ORDER
# A scan link has no logic, so its hold slack is the clock-to-QN delay less
# the hold time, the 10 ps uncertainty and the skew between the two clock
# pins as derated early and late. Up to the last common buffer the derates
# cancel, so a link between flops of one leaf buffer carries almost none of
# it, while a link between two leaves carries their skew and 5% of both
# branches below their common point. Each segment is therefore cut into
# columns of 20 um along x, and in each column the flops are visited leaf
# by leaf: first the leaf that the previous column ended on, then the
# others latest first, so that a change of leaf mostly goes to an earlier
# clock. Inside a leaf the nearest unvisited flop comes next.
proc order_piece {flops current forward} {
  global column_width leaf_arrival
  set direction [expr {$forward ? "-increasing" : "-decreasing"}]
  array set groups {}
  set columns {}
  foreach inst $flops {
    set column [expr {[lindex [$inst getLocation] 0] / $column_width}]
    set key [list $column [leaf_of $inst]]
    lappend columns $column
    lappend groups($key) $inst
  }

  set order {}
  foreach column [lsort -integer -unique $direction $columns] {
    set keys {}
    foreach key [array names groups [list $column *]] {
      set leaf [lindex $key 1]
      set arrival [expr {[info exists leaf_arrival($leaf)] ? $leaf_arrival($leaf) : 0.0}]
      lappend keys [list $key [expr {$leaf ne [leaf_of $current]}] $arrival]
    }
    foreach item [lsort -integer -index 1 [lsort -real -decreasing -index 2 $keys]] {
      set left $groups([lindex $item 0])
      while {[llength $left] > 0} {
        set best 0
        set best_length [link_length $current [lindex $left 0]]
        for {set index 1} {$index < [llength $left]} {incr index} {
          set length [link_length $current [lindex $left $index]]
          if {$length < $best_length} {
            set best $index
            set best_length $length
          }
        }
        set current [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $current
      }
    }
  }
  return $order
}

# The first and last flops stay in place, which keeps the ports and lockup
# latches on the flops they were stitched to. The columns run from the side
# of the first flop to that of the last. With both on one side, the first
# half of the old order goes out and the second half comes back, to avoid a
# link across the block at the end.
proc order_segment {flops} {
  if {[llength $flops] < 3} {
    return $flops
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set middle [lrange $flops 1 end-1]
  set xs [lmap inst $middle {lindex [$inst getLocation] 0}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set first_x [lindex [$first getLocation] 0]
  set last_x [lindex [$last getLocation] 0]
  set forward_cost [expr {abs($first_x - $low) + abs($high - $last_x)}]
  set backward_cost [expr {abs($first_x - $high) + abs($low - $last_x)}]

  if {[llength $middle] < 4 || min($forward_cost, $backward_cost) <= ($high - $low) / 2} {
    set order [order_piece $middle $first [expr {$forward_cost <= $backward_cost}]]
  } else {
    set half [expr {[llength $middle] / 2}]
    set forward [expr {abs($first_x - $low) <= abs($first_x - $high)}]
    set order [order_piece [lrange $middle 0 [expr {$half - 1}]] $first $forward]
    lappend order {*}[order_piece [lrange $middle $half end] [lindex $order end] [expr {!$forward}]]
  }
  return [concat [list $first] $order [list $last]]
}

# RELINK
# Placement repair put some SI pins behind buffers, away from critical QN
# nets. Each SI therefore goes onto the scan net of its new launcher, so
# that every such buffer keeps exactly one scan load and no shielded net
# gets an SI back.
set relinked 0
set report [open $flow_dir/reports/scan_reorder.txt w]
puts $report [format "%-6s %6s %6s %12s %12s %8s %8s" chain flops moved "link before" "link after" "leaves" "after"]
set total_before 0
set total_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flop_count 0
  set moved 0
  set before {0 0}
  set after {0 0}
  foreach segment [chain_segments $chain] {
    incr flop_count [llength $segment]
    set order [order_segment $segment]
    set before [lmap a $before b [path_figures $segment] {expr {$a + $b}}]
    set after [lmap a $after b [path_figures $order] {expr {$a + $b}}]

    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      set launch $scan_net([$from getName])
      set scan_in [$to findITerm SI]
      if {[$scan_in getNet] eq $launch} {
        continue
      }
      $scan_in disconnect
      $scan_in connect $launch
      incr moved
    }
  }
  incr relinked $moved
  incr total_before [lindex $before 0]
  incr total_after [lindex $after 0]
  puts $report [format "%-6d %6d %6d %12.1f %12.1f %8d %8d" $chain $flop_count $moved \
    [dbu [lindex $before 0]] [dbu [lindex $after 0]] [lindex $before 1] [lindex $after 1]]
}
close $report
puts "SCAN relinked $relinked SI pins, scan links [format %.0f [dbu $total_before]] um before, [format %.0f [dbu $total_after]] um after"

# CHECK
# Every chain must still run from its scan_in port to its scan_out port,
# one load a link. The new order is listed for pattern generation.
set listing [open $flow_dir/reports/scan_chains_reordered.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segments [chain_segments $chain]
  set length [expr {[llength $lockups] + [llength [concat {*}$segments]]}]
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
  foreach segment $segments latch [concat $lockups {""}] {
    foreach inst $segment {
      puts $listing "  [$inst getName] [leaf_of $inst]"
    }
    if {$latch ne ""} {
      puts $listing "  lockup $latch"
    }
  }
}
close $listing

save_stage 8_1_cts_scan
exit
