source [file join [file dirname [info script]] backend_common.tcl]

set step tree
if {[info exists ::env(CTS_STEP)]} {
  set step $::env(CTS_STEP)
}
set db [ord::get_db]

# CLOCK TREES
if {$step eq "tree"} {
  load_stage 7_detail_place

  # Clock wire model
  # Measured on full_1's routed SPEF against its tree database with M5 wire.
  # The routed length of each clock net came within 2% of the estimate, and
  # the branch nets (M4 to M6) had the estimate's resistance but 0.13 fF/um
  # against 0.17. With M5 the sinks came 35 ps later than routed at SS, and
  # with the values below the domain means are within 1 ps (clk_d4 10 ps).
  set_wire_rc -clock -resistance 0.0193 -capacitance 0.126
  set block [ord::get_db_block]

  # Scan enable tree
  # repair_design strings the 18,000 scan enable pins on one chain of
  # about 40 buffers, 1.4 ns long. They are taken off and the net is
  # rebuilt as a tree of clusters found by splitting along the wider side.
  proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
      return [list $items]
    }
    set by_x [lsort -integer -index 1 $items]
    set by_y [lsort -integer -index 2 $items]
    set spread_x [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set spread_y [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    set sorted [expr {$spread_x >= $spread_y ? $by_x : $by_y}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
  }

  proc build_fanout_tree {net prefix leaf_size branch_size leaf_master branch_master} {
    set block [ord::get_db_block]
    set items {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
      }
    }
    set level 0
    set limit $leaf_size
    set master $leaf_master
    while {[llength $items] > $branch_size} {
      set next {}
      set index 0
      foreach group [split_groups $items $limit] {
        set sum_x 0
        set sum_y 0
        set branch [odb::dbNet_create $block ${prefix}_net_${level}_$index]
        foreach item $group {
          lassign $item iterm x y
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          $iterm connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$index]
        [$buffer findITerm Y] connect $branch
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
      }
      puts "CTS $prefix level $level: $index buffers"
      set items $next
      set limit $branch_size
      set master $branch_master
      incr level
    }
    foreach item $items {
      [lindex $item 0] connect $net
    }
  }

  # The case analysis on scan_en and scan_mode keeps buffer_ports off them
  # in placement, so their port buffers are added here.
  proc port_buffer {port master} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[lindex $loads 0] getInst]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_port_buffer]
    set net [odb::dbNet_create $block ${port}_buffered]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [um 2.0])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [um 1.0])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "CTS port buffer $master on $port, [llength $loads] loads"
    return $buffer
  }
  port_buffer scan_mode BUFx4_ASAP7_75t_L
  set port_buffer [port_buffer scan_en BUFx12_ASAP7_75t_L]
  set scan_enable [[$port_buffer findITerm Y] getNet]
  set chain {}
  foreach inst [tree_buffers $scan_enable] {
    lappend chain [$inst getName]
  }
  # remove_buffers with no names strips every buffer in the design.
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  puts "CTS scan enable: [llength $chain] buffers removed, [llength [$scan_enable getITerms]] pins"
  build_fanout_tree $scan_enable scan_enable_tree 24 12 \
    [$db findMaster BUFx4_ASAP7_75t_L] [$db findMaster BUFx8_ASAP7_75t_L]
  $port_buffer swapMaster [$db findMaster BUFx12_ASAP7_75t_L]

  # Clock cells at the clk_mem pin
  # Placement spread the clock muxes, the divider flops and the inverters
  # behind them up to 120 um apart, and the clk_d2 mux output came 460 ps
  # after the pin. They are gathered beside the clk_mem pin, and the wire
  # buffers between the pin and its mux go, so that every tree starts from
  # one point at the pin. They stay locked through the tree builder, which
  # otherwise moves each mux to the middle of its sinks and leaves the
  # divider to drive an unbuffered wire across the core.
  set clock_port_net [[$block findBTerm clk_mem] getNet]
  set wire_buffers {}
  foreach inst [tree_buffers $clock_port_net] {
    lappend wire_buffers [$inst getName]
  }
  if {[llength $wire_buffers] > 0} {
    remove_buffers {*}$wire_buffers
  }
  set clock_cells [list [clock_mux clk_mem]]
  foreach domain {clk_d2 clk_d4} {
    set mux [clock_mux $domain]
    lappend clock_cells $mux
    set net [[$mux findITerm A1] getNet]
    set driver [[$net getFirstOutput] getInst]
    while {![[$driver getMaster] isSequential]} {
      lappend clock_cells $driver
      regexp {^(INV|BUF)} [[$driver getMaster] getName] -> kind
      $driver swapMaster [$db findMaster ${kind}x4_ASAP7_75t_L]
      set net [[$driver findITerm A] getNet]
      set driver [[$net getFirstOutput] getInst]
    }
    lappend clock_cells $driver
  }
  set core [$block getCoreArea]
  set pin_box [[lindex [[$block findBTerm clk_mem] getBPins] 0] getBBox]
  set x [expr {[$core xMin] + [um 2.0]}]
  set y [expr {max([$core yMin], ([$pin_box yMin] + [$pin_box yMax]) / 2 - [um 2.0])}]
  foreach inst $clock_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [um 2.0]}]
  }

  # The divider output also feeds the phase logic across the core, which
  # put 30 fF on the clock path. That load gets a buffer of its own.
  foreach domain {clk_d2 clk_d4} {
    set flop [divider_flop $domain]
    set output [$flop findITerm QN]
    set others {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal] && [lsearch $clock_cells [$iterm getInst]] < 0} {
        lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $others] > 0} {
      lassign [$flop getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $others -location [list [dbu $x] [dbu $y]] \
        -buffer_name [$flop getName]_logic -net_name [$flop getName]_logic_net
    }
  }
  detailed_placement
  foreach inst $clock_cells {
    $inst setPlacementStatus LOCKED
  }
  puts "CTS clock cells at the clk_mem pin: [llength $clock_cells], [llength $wire_buffers] wire buffers removed"

  # Sinks kept off the tree builder
  # The SRAM clock pins and the divider flops are disconnected now and
  # joined again once the trees are built.
  # The tree builder would otherwise put the SRAMs on a macro tree of their
  # own and balance the divider flops with the registers.
  set macro_pins {}
  foreach domain {clk_mem clk_d2 clk_d4} {
    foreach iterm [[root_net $domain] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [list $iterm $domain]
        $iterm disconnect
      }
    }
  }
  foreach domain {clk_d2 clk_d4} {
    [[divider_flop $domain] findITerm CLK] disconnect
  }
  puts "CTS held back: [llength $macro_pins] SRAM clock pins, 2 divider flops"

  # Register trees
  # The clk_mem tree has three buffers before the clock gates, the gate and
  # three after it, and the ungated registers are delayed to match. In LVT
  # that came to 420 ps, so the tree buffers are SLVT. Leaf clusters of 20
  # registers save a level in the register and payload trees.
  # Obstruction awareness is off. With it, the builder pulled the branch
  # points over the bank row into the channel at x = 125.8 um, and leaves
  # 150 um away came 60 ps late. The SRAMs block only M1 to M4, so the clock
  # wires cross them, and legalizing moves a buffer 24 um at most.
  clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list BUFx12_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 50 \
    -no_obstruction_aware \
    -repair_clock_nets

  # Clock mux and gates in SLVT
  # The mux is swapped only once the trunk is buffered. Before the tree, the
  # faster mux let repair_clock_nets drop the first trunk repeater, which
  # cost more than the swap saved and clocked the divider flops 30 ps later.
  [clock_mux clk_mem] swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
      $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
  }

  # Ungated register delay
  # The builder delays the ungated registers with whole buffer stages
  # (delaybuf_*) ahead of clkbuf_regs_0, and they came 15 to 20 ps after the
  # gated registers. Both means are measured on the legal tree, and the
  # stages in excess are removed.
  proc sink_latencies {net} {
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[sink_latencies $output]
        }
      } else {
        lappend found [pin_latency [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    return $found
  }
  proc pin_latency {pin} {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [expr {1e12 * [lindex [dict values [dict get $arrival clk_mem]] 0]}]
  }
  set regs_root [$block findInst clkbuf_regs_0_clk_mem]
  set delay_chain {}
  set driver [[[$regs_root findITerm A] getNet] getFirstOutput]
  while {[string match delaybuf_* [[$driver getInst] getName]]} {
    set delay_chain [linsert $delay_chain 0 [[$driver getInst] getName]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  lassign [clock_figures [clock_sinks] clk_mem] count low mean high
  set ungated [sink_latencies [[$regs_root findITerm Y] getNet]]
  set ungated_sum [tcl::mathop::+ {*}$ungated]
  set ungated_mean [expr {$ungated_sum / [llength $ungated]}]
  set gated_mean [expr {($mean * $count - $ungated_sum) / ($count - [llength $ungated])}]
  set remove 0
  if {[llength $delay_chain] > 0} {
    set stage [expr {([pin_latency [$regs_root getName]/A] - [pin_latency [lindex $delay_chain 0]/A]) / [llength $delay_chain]}]
    set remove [expr {min([llength $delay_chain], max(0, int(round(($ungated_mean - $gated_mean) / $stage))))}]
  }
  if {$remove > 0} {
    remove_buffers {*}[lrange $delay_chain 0 [expr {$remove - 1}]]
    estimate_parasitics -placement
  }
  puts "CTS clk_mem ungated registers [format %.1f $ungated_mean] ps, gated [format %.1f $gated_mean] ps:\
 $remove of [llength $delay_chain] delay buffers removed"

  # SRAM clock pins
  # Each SRAM gets a buffer of its own beside its clock pins, driven from
  # the parent of the nearest leaf buffer, so that it is clocked at the
  # level of the registers around it.
  set index 0
  foreach item $macro_pins {
    lassign $item iterm domain
    set inst [$iterm getInst]
    if {![info exists macro_net([$inst getName])]} {
      lassign [$iterm getAvgXY] found x y
      set leaf [nearest [leaf_buffers [root_net $domain]] $x $y]
      set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$index]
      set net [odb::dbNet_create $block clknet_macro_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set macro_net([$inst getName]) $net
      incr index
    }
    $iterm connect $macro_net([$inst getName])
  }

  # Long leaf wires
  # The router takes every net with register clock pins on M2 and M3, so a
  # long leaf wire gives a slow edge there. On full_1 six registers 78 um
  # from their leaf buffer had 70.8 ps at TT, and a level-2 branch with one
  # register on it had 61.7 ps and clocked that register 28 ps before the
  # mean. A register on a branch net therefore moves to the nearest leaf
  # below it, and the branch keeps the trunk layers. On a leaf whose edge is
  # over the limit below, the registers farther than 25 um from the buffer
  # get a buffer of their own beside them, driven from the parent net, and a
  # leaf buffer left with no register goes with its dummy loads.
  proc load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      return tree
    } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
      return [expr {[[[$iterm getInst] findITerm Y] getNet] eq "NULL" ? "dummy" : "tree"}]
    } elseif {[$master isSequential] || [$master isBlock]} {
      return register
    }
    return other
  }

  proc leaf_nets {net} {
    set found {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[leaf_nets $output]
        }
      } elseif {[string match ICG* [$master getName]]} {
        lappend found {*}[leaf_nets [[$inst findITerm GCLK] getNet]]
      } elseif {[$master isSequential] || [$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend found $net
    }
    return $found
  }

  proc branch_nets {net} {
    set found {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[branch_nets $output]
        }
      } elseif {[string match ICG* [$master getName]]} {
        lappend found {*}[branch_nets [[$inst findITerm GCLK] getNet]]
      } elseif {[$master isSequential] || [$master isBlock]} {
        incr registers
      }
    }
    if {$registers == 0} {
      lappend found $net
    }
    return $found
  }
  proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    return $worst
  }

  proc split_span {items span} {
    set by_x [lsort -integer -index 1 $items]
    set by_y [lsort -integer -index 2 $items]
    set spread_x [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set spread_y [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    if {[llength $items] < 2 || max($spread_x, $spread_y) <= $span} {
      return [list $items]
    }
    set sorted [expr {$spread_x >= $spread_y ? $by_x : $by_y}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [split_span [lrange $sorted $half end] $span]]
  }

  set moved 0
  foreach domain {clk_mem clk_d2 clk_d4} {
    foreach net [leaf_nets [root_net $domain]] {
      set registers {}
      set branch 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        switch [load_kind $iterm] {
          register { lappend registers $iterm }
          tree { set branch 1 }
        }
      }
      set below [leaf_buffers $net]
      if {!$branch || [llength $below] == 0} {
        continue
      }
      foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set leaf [nearest $below $x $y]
        $iterm disconnect
        $iterm connect [[$leaf findITerm Y] getNet]
        incr moved
      }
    }
  }
  puts "CTS registers moved from branch nets to leaves: $moved"

  set slew_limit 45.0
  set far_distance [um 25]
  estimate_parasitics -placement
  set split 0
  set removed 0
  foreach domain {clk_mem clk_d2 clk_d4} {
    foreach net [leaf_nets [root_net $domain]] {
      set worst [net_slew $net]
      if {$worst <= $slew_limit} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      set parent [[$driver findITerm A] getNet]
      lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
      set far {}
      set near 0
      set dummies {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        switch [load_kind $iterm] {
          register {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
              lappend far [list $iterm $x $y]
            } else {
              incr near
            }
          }
          dummy { lappend dummies [$iterm getInst] }
          default { incr near }
        }
      }
      puts "CTS leaf [$net getName]: [format %.1f $worst] ps, [llength $far] registers far, $near near"
      if {[llength $far] == 0} {
        continue
      }
      foreach group [split_span $far $far_distance] {
        set sum_x 0
        set sum_y 0
        set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_far_$split]
        set branch [odb::dbNet_create $block clknet_far_$split]
        $branch setSigType CLOCK
        foreach item $group {
          lassign $item iterm x y
          $iterm disconnect
          $iterm connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr split
      }
      if {$near == 0} {
        foreach inst [concat $dummies [list $driver]] {
          odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  puts "CTS long leaf wires: $split buffers added, $removed leaf buffers removed"

  # Slow branch nets
  # A branch net over the limit, some of them made so by the buffers above,
  # gets a BUFx24 driver. The chains below centre the domains again.
  estimate_parasitics -placement
  set upsized 0
  foreach domain {clk_mem clk_d2 clk_d4} {
    foreach net [branch_nets [root_net $domain]] {
      set driver [[$net getFirstOutput] getInst]
      if {[regexp {^BUFx(4|6f|8|10|12)_} [[$driver getMaster] getName]] && [net_slew $net] > $slew_limit} {
        $driver swapMaster [$db findMaster BUFx24_ASAP7_75t_SL]
        incr upsized
      }
    }
  }
  puts "CTS slow branch nets: $upsized drivers made BUFx24"
  detailed_placement
  estimate_parasitics -placement

  # Insertion delay
  # A chain of buffers after each clock mux brings the mean insertion delay
  # of the domain to its target. One buffer is measured first, and the
  # rest of the chain follows from its step.
  set pad_master BUFx4_ASAP7_75t_L
  proc domain_mean {domain} {
    estimate_parasitics -placement
    return [lindex [clock_figures [clock_sinks] $domain] 2]
  }

  proc pad_root {domain target} {
    global pad_master
    set root [root_net $domain]
    estimate_parasitics -placement
    lassign [clock_figures [clock_sinks] $domain] count low mean high
    # The chain moves every sink alike, so it is aimed at the middle of the
    # earliest and the latest sink, which leaves the same margin at both
    # ends of the window. The mean is given the same offset from the target.
    set target [expr {$target + $mean - ($low + $high) / 2}]
    puts "CTS $domain [format %.1f $low] / [format %.1f $mean] / [format %.1f $high] ps before padding,\
 mean target [format %.1f $target] ps"
    if {$mean > $target} {
      puts "CTS $domain is [format %.1f [expr {$mean - $target}]] ps over its target"
      return
    }
    set loads {}
    foreach iterm [$root getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    # The chain stands beside the mux, so that the mux drives a short wire
    # and the last buffer drives the trunk. Placed by the loads, the first
    # buffer left the clk_d4 mux 24 fF of wire and a 154 ps edge.
    lassign [[clock_mux $domain] getLocation] x y
    set front $loads
    set before $mean
    for {set index 0} {$index < 20} {incr index} {
      set pins {}
      foreach iterm $front {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      # The first buffer drives the trunk, 136 um of wire to the clk_d4
      # tree, where a BUFx4 gave a 107 ps edge.
      set master [expr {$index == 0 ? "BUFx12_ASAP7_75t_SL" : $pad_master}]
      insert_buffer -buffer_cell $master -load_pins $pins -location [list [dbu $x] [dbu $y]] \
        -buffer_name ${domain}_delay_$index -net_name ${domain}_delay_net_$index
      set front [list [[[[[lindex $front 0] getNet] getFirstOutput] getInst] findITerm A]]

      # The first buffer can make the mean earlier, since it drives the
      # trunk better than the mux, so the chain grows until the mean is
      # within half a step of the target.
      set now [domain_mean $domain]
      set step [expr {$now - $before}]
      set before $now
      if {$step > 0 && $now >= $target - $step / 2} {
        break
      }
    }
    set count [expr {$index + 1}]
    # The last buffer goes again if the mean was nearer the target without
    # it, as for a domain that starts within half a step.
    if {$target - ($now - $step) < $now - $target} {
      remove_buffers [[[lindex $front 0] getInst] getName]
      set now [domain_mean $domain]
      incr count -1
    }
    puts "CTS $domain: $count delay buffers, mean [format %.1f $now] ps"
  }

  pad_root clk_mem [expr {[dict get $clock_targets clk_mem] - [dict get $clock_routed_offset clk_mem]}]

  # Divider branch
  # The divider flops hang on a short branch of their own straight after
  # the clk_mem mux, ahead of its delay chain. The divided trees then have
  # the flop, their mux and their own tree inside the 420 ps.
  set early [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkbuf_divider]
  set early_net [odb::dbNet_create $block clknet_divider]
  $early_net setSigType CLOCK
  [$early findITerm A] connect [root_net clk_mem]
  [$early findITerm Y] connect $early_net
  foreach domain {clk_d2 clk_d4} {
    [[divider_flop $domain] findITerm CLK] connect $early_net
  }
  $early setLocation {*}[[clock_mux clk_mem] getLocation]
  $early setPlacementStatus PLACED

  # Divider scan links
  # On this branch the divider flops are clocked some 250 ps before the
  # registers after them on their scan chains, and hold repair strung
  # buffers on those links. Each link out of a divider flop gets a lockup
  # latch on the branch instead, as at every crossing between trees.
  proc scan_successor {net} {
    global clock_cells
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) ||
          ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        return $iterm
      } elseif {[string match BUF* $master] && [lsearch $clock_cells $inst] < 0} {
        set found [scan_successor [[$inst findITerm Y] getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
    return ""
  }
  set lockup_index 0
  foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_([0-9]+)$} [$inst getName] -> number]} {
      set lockup_index [expr {max($lockup_index, $number + 1)}]
    }
  }
  foreach domain {clk_d2 clk_d4} {
    set flop [divider_flop $domain]
    set next [scan_successor [[$flop findITerm QN] getNet]]
    if {$next eq ""} {
      error "no scan successor after [$flop getName]"
    }
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$lockup_index]
    set latch_net [odb::dbNet_create $block scan_lockup_${lockup_index}_q]
    [$latch findITerm D] connect [$next getNet]
    [$latch findITerm CLK] connect $early_net
    [$latch findITerm Q] connect $latch_net
    $next disconnect
    $next connect $latch_net
    $latch setLocation {*}[$flop getLocation]
    $latch setPlacementStatus PLACED
    puts "CTS lockup [$latch getName] after [$flop getName]"
    incr lockup_index
  }

  pad_root clk_d2 [expr {[dict get $clock_targets clk_d2] - [dict get $clock_routed_offset clk_d2]}]
  pad_root clk_d4 [expr {[dict get $clock_targets clk_d4] - [dict get $clock_routed_offset clk_d4]}]

  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  write_clock_report $flow_dir/reports/clock_tree_built_SS.txt
  report_slacks tree

  # Leaf slew
  # Every net that drives a register or SRAM clock pin, with the worst slew
  # on its loads, and the branch nets over the limit. The limit is 60 ps at
  # TT on the routed wires. On full_1, for leaves over 35 ps here, the
  # routed slew at TT came 0.54 to 1.16 times the figure here with the wire
  # model above, so leaves over 45 ps are flagged and split above.
  foreach kind {leaf branch} {
    set nets($kind) {}
    set over($kind) 0
  }
  foreach domain {clk_mem clk_d2 clk_d4} {
    foreach kind {leaf branch} {
      foreach net [${kind}_nets [root_net $domain]] {
        set worst [net_slew $net]
        set loads 0
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
        set driver [[$net getFirstOutput] getInst]
        lappend nets($kind) [list $worst $domain $loads [[$driver getMaster] getName] [$driver getName]]
        if {$worst > $slew_limit} {
          incr over($kind)
        }
      }
    }
  }
  set out [open $flow_dir/reports/clock_tree_built_SS.txt a]
  puts $out ""
  puts $out "Branch slew at SS on the placement estimate, $over(branch) of [llength $nets(branch)] branch nets over\
 $slew_limit ps"
  foreach kind {branch leaf} {
    set nets($kind) [lsort -real -decreasing -index 0 $nets($kind)]
    if {$kind eq "leaf"} {
      puts $out ""
      puts $out "Leaf slew at SS on the placement estimate, worst load of each leaf net in ps, $over(leaf) of\
 [llength $nets(leaf)] over $slew_limit ps"
    }
    puts $out ""
    puts $out [format "%8s %-8s %6s %-22s %s" slew domain loads driver instance]
    foreach item $nets($kind) {
      if {$kind eq "leaf" || [lindex $item 0] > $slew_limit} {
        puts $out [format "%8.1f %-8s %6d %-22s %s" {*}$item]
      }
    }
  }
  close $out
  puts "CTS leaf slew: [llength $nets(leaf)] leaves, worst [format %.1f [lindex $nets(leaf) 0 0]] ps,\
 $over(leaf) over $slew_limit ps; branch nets worst [format %.1f [lindex $nets(branch) 0 0]] ps,\
 $over(branch) over $slew_limit ps"

  # Scan clock branches
  # In shift mode scan_clk enters each tree at its mux, behind no divider,
  # and the clk_d2 and clk_d4 registers came about 80 ps before the clk_mem
  # registers at SS. A chain on the scan input of each early mux brings the
  # mean of its tree to that of the latest one, so that only the skew is
  # left to hold repair in shift mode. The generated clocks would stop
  # scan_clk at the muxes, so they are deleted with scan_mode set to 1,
  # after the functional reports above. The session only places and saves
  # from here on.
  delete_generated_clock [get_clocks {clk_d2 clk_d4}]
  set_case_analysis 1 [get_ports scan_mode]

  proc tree_registers {net domain} {
    global tree_of
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getName] eq "clkbuf_divider"} {
        continue
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          tree_registers $output $domain
        }
      } elseif {[string match ICG* $master]} {
        tree_registers [[$inst findITerm GCLK] getNet] $domain
      } else {
        set tree_of([string map {\\ ""} [$inst getName]]) $domain
      }
    }
  }
  foreach domain {clk_mem clk_d2 clk_d4} {
    tree_registers [root_net $domain] $domain
  }

  proc shift_means {} {
    global tree_of
    estimate_parasitics -placement
    set times [dict create]
    foreach sink [dict get [clock_sinks] scan_clk] {
      set pin [lindex $sink 0]
      set inst [string range $pin 0 [string last / $pin]-1]
      if {[info exists tree_of($inst)]} {
        dict lappend times $tree_of($inst) [lindex $sink 1]
      }
    }
    set means [dict create]
    dict for {domain values} $times {
      dict set means $domain [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
  }

  proc scan_delay {domain index} {
    global pad_master
    set mux [clock_mux $domain]
    lassign [$mux getLocation] x y
    insert_buffer -buffer_cell $pad_master -load_pins [get_pins [string map {\\ ""} [$mux getName]]/B1] \
      -location [list [dbu $x] [dbu $y]] \
      -buffer_name ${domain}_scan_delay_$index -net_name ${domain}_scan_delay_net_$index
  }

  # One buffer on each early mux gives the step, and the rest of each chain
  # follows from it. The branches are apart, so they are measured together.
  set means [shift_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early {}
  dict for {domain mean} $means {
    puts "CTS scan_clk $domain shift mean [format %.1f $mean] ps before"
    if {$mean < $latest} {
      lappend early $domain
      scan_delay $domain 0
    }
  }
  if {[llength $early] > 0} {
    set stepped [shift_means]
    foreach domain $early {
      set step [expr {[dict get $stepped $domain] - [dict get $means $domain]}]
      set count 1
      if {$step > 0} {
        set count [expr {min(20, round(($latest - [dict get $means $domain]) / $step))}]
      }
      if {$count == 0} {
        remove_buffers [[[[[clock_mux $domain] findITerm B1] getNet] getFirstOutput] getInst] getName]
      }
      for {set index 1} {$index < $count} {incr index} {
        scan_delay $domain $index
      }
      puts "CTS scan_clk $domain: $count delay buffers of [format %.1f $step] ps"
    }
  }

  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  dict for {domain mean} [shift_means] {
    puts "CTS scan_clk $domain shift mean [format %.1f $mean] ps after"
  }
  save_stage 8_1_cts_tree
  exit
}

# TIMING REPAIR
# The SDC is read with the tree built, so the port budgets count from the
# mean arrival at the registers. Setup is repaired at SS, then hold at FF
# in a session of its own (see CORNERS).
if {$step eq "setup"} {
  load_backend 8_1_cts_scan placement
  report_slacks before
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 5
  detailed_placement
  estimate_parasitics -placement
  report_slacks after
  save_stage 8_2_cts_setup
  exit
}

if {$step eq "hold"} {
  load_backend 8_2_cts_setup placement
  report_slacks before
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_slacks after
  save_stage 8_cts
  exit
}

# REPORTS
if {$step eq "report"} {
  load_backend 8_cts placement
  write_clock_report $flow_dir/reports/clock_tree_$corner.txt
  set out [open $flow_dir/reports/8_cts_timing_$corner.txt w]
  foreach line [report_slacks cts] {
    puts $out $line
  }
  close $out
  report_checks -path_delay max -group_path_count 3 -digits 1 > $flow_dir/reports/8_cts_checks_$corner.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $flow_dir/reports/8_cts_checks_$corner.rpt
  exit
}

puts "Error: unknown CTS_STEP $step"
exit 1
