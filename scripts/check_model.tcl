set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set out_dir [file normalize $::env(MODEL_OUT)]
set base $out_dir/${mode}_$corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "MODEL FAIL: $message"
  exit 1
}

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

# Worst path end of a port on one side, inputs from the port and outputs to it
proc port_end {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -sort_by_slack]
  }
  return [lindex $ends 0]
}

# TOP LEVEL
# The block is one cell of its Liberty model, the late library for max paths
# and the early one for min paths, each pin wired to a top-level port of the
# same name. The SDC has the block's clocks, uncertainty, drive, loads and
# port budgets, and its global derates as a chip level would set them.
foreach file [list $::env(MODEL_LIB) $::env(MODEL_LIB_EARLY) $::env(MODEL_SDC) $base.block] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
set clocks {}
set ports {}
set budgets {}
set in [open $base.block]
while {[gets $in line] >= 0} {
  switch [lindex $line 0] {
    clock { lappend clocks [lrange $line 1 end] }
    port {
      if {[lindex $line 2] in {input output}} {
        dict set ports [lindex $line 1] [lindex $line 2]
      }
    }
    slack { set block([lindex $line 1],[lindex $line 2]) [lindex $line 3] }
    input - output { lappend budgets $line }
  }
}
close $in

# Netlist
set buses {}
dict for {name direction} $ports {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_direction $bus $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set out [open $base.top.v w]
puts $out "module cumbia_ofmt_top ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $out "  [dict get $bus_direction $bus] $range$bus;"
}
set pins {}
foreach bus [dict keys $buses] {
  lappend pins ".$bus\($bus\)"
}
puts $out "  cumbia_ofmt block ([join $pins {, }]);"
puts $out "endmodule"
close $out

foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_*.lib*] {
  read_liberty $file
}
read_liberty -max $::env(MODEL_LIB)
read_liberty -min $::env(MODEL_LIB_EARLY)
read_verilog $base.top.v
link_design cumbia_ofmt_top

# Constraints
set out [open $base.top.sdc w]
set period_of {}
set pins_of {}
foreach clock $clocks {
  lassign $clock name period sources
  dict set period_of $name $period
  if {[llength $sources]} {
    dict set pins_of $name $sources
    puts $out "create_clock -name $name -period $period \[get_ports {$sources}\]"
    puts $out "set_propagated_clock \[get_clocks $name\]"
  } else {
    puts $out "create_clock -name $name -period $period"
  }
}
set in [open $::env(MODEL_SDC)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(set_clock_uncertainty|set_driving_cell|set_load)\s} $line] ||
      [regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s*$} $line]} {
    puts $out $line
  }
  if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> \
        check value names]} {
    foreach name $names {
      set uncertainty($name,$check) $value
    }
  }
}
close $in

# The model's arcs carry the block's derates.
foreach type {cell_delay cell_check} {
  foreach side {early late} {
    puts $out "set_timing_derate -$type -$side 1.0 \[get_cells block\]"
  }
}

foreach budget $budgets {
  lassign $budget kind name side clock delay
  puts $out "set_${kind}_delay -$side $delay -clock $clock -add_delay \[get_ports {$name}\]"
}

# Divided clocks
# A divided clock is virtual here, as a neighbour's own divided clock would
# be. The model relates its ports to the clock pin it is divided from, so
# these paths take the division as a setup multicycle, one less for hold,
# and the divided clock's uncertainty.
set crossings {}
foreach budget $budgets {
  lassign $budget kind name side clock delay
  if {[dict exists $pins_of $clock] || $side ne "max"} {
    continue
  }
  set related ""
  dict for {pin_clock pins} $pins_of {
    foreach pin $pins {
      set from [get_pins -quiet block/$pin]
      set to [get_pins -quiet "block/$name"]
      if {$from ne "" && $to ne "" && [llength [get_timing_edges -from $from -to $to]]} {
        set related $pin_clock
      }
    }
  }
  if {$related eq ""} {
    continue
  }
  set cycles [expr {[dict get $period_of $clock] / [dict get $period_of $related]}]
  if {abs($cycles - round($cycles)) > 1e-6} {
    fail "$name is timed on $clock, which is no multiple of $related at its pin in the model"
  }
  set cycles [expr {round($cycles)}]
  if {$kind eq "input"} {
    puts $out "set_multicycle_path -setup -end $cycles -from \[get_ports {$name}\]"
    puts $out "set_multicycle_path -hold -end [expr {$cycles - 1}] -from \[get_ports {$name}\]"
  } else {
    puts $out "set_multicycle_path -setup -start $cycles -to \[get_ports {$name}\]"
    puts $out "set_multicycle_path -hold -start [expr {$cycles - 1}] -to \[get_ports {$name}\]"
  }
  dict set crossings "$clock $related" 1
}
foreach pair [dict keys $crossings] {
  lassign $pair clock related
  foreach check {setup hold} {
    if {![info exists uncertainty($clock,$check)]} {
      fail "no $check uncertainty for $clock in $::env(MODEL_SDC)"
    }
    foreach {from to} [list $clock $related $related $clock] {
      puts $out "set_clock_uncertainty -$check $uncertainty($clock,$check) -from \[get_clocks $from\] -to \[get_clocks $to\]"
    }
  }
}
close $out
read_sdc $base.top.sdc

# COMPARISON
# Each port's slack against the block's own, on both sides. A port timed on
# one side only, or out of the tolerance, fails.
set tolerance_ps 1.0
set tolerance_share 0.01
set failed {}
puts [format "%-10s %-6s %-5s %-6s %5s %5s %5s  %-22s %8s %8s  %-22s %7s" interface corner mode side both \
  block model "worst port" block model "largest difference" ps]
foreach {interface patterns} $::env(MODEL_INTERFACES) {
  set members {}
  foreach pattern $patterns {
    lassign [split $pattern :] glob direction
    dict for {name port_direction} $ports {
      if {[string match $glob $name] && ($direction eq "" || $direction eq $port_direction)} {
        lappend members $name
      }
    }
  }
  if {![llength $members]} {
    puts [format "%-10s %-6s %-5s no port" $interface $corner $mode]
    lappend failed "$interface: no port in this design"
    continue
  }
  foreach side {max min} {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    set worst {- - -}
    set largest {- - -}
    set block_only {}
    set model_only {}
    set timed 0
    foreach name $members {
      set end [port_end [get_ports $name] $side]
      set model_slack [expr {$end eq "" ? "" : [ps [$end slack]]}]
      set block_slack [expr {[info exists block($name,$side)] ? $block($name,$side) : ""}]
      if {$model_slack eq "" && $block_slack eq ""} {
        continue
      } elseif {$model_slack eq ""} {
        lappend block_only $name
        continue
      } elseif {$block_slack eq ""} {
        lappend model_only $name
        continue
      }
      incr timed
      set difference [expr {$model_slack - $block_slack}]
      if {$timed == 1 || $block_slack < [lindex $worst 1]} {
        set worst [list $name [format %.1f $block_slack] [format %.1f $model_slack]]
      }
      if {$timed == 1 || abs($difference) > abs([lindex $largest 1])} {
        set largest [list $name [format %.1f $difference] $block_slack]
      }
    }
    puts [format "%-10s %-6s %-5s %-6s %5d %5d %5d  %-22s %8s %8s  %-22s %7s" $interface $corner $mode $label \
      $timed [llength $block_only] [llength $model_only] {*}$worst {*}[lrange $largest 0 1]]
    if {[llength $block_only]} {
      lappend failed "$interface $label: [llength $block_only] ports have no arc in the model, [lindex $block_only 0] first"
    }
    if {[llength $model_only]} {
      lappend failed "$interface $label: [llength $model_only] ports are timed in the model only, [lindex $model_only 0] first"
    }
    lassign $largest name difference block_slack
    if {$timed && abs($difference) > max($tolerance_ps, $tolerance_share * abs($block_slack))} {
      lappend failed "$interface $label: model and block differ by $difference ps at $name"
    }
  }
}
foreach line $failed {
  puts "MODEL FAIL at $corner in $mode mode: $line"
}
if {[llength $failed]} {
  exit 1
}
puts "MODEL PASS at $corner in $mode mode: every port within $tolerance_ps ps or [expr {100 * $tolerance_share}]% of its slack"
exit 0
