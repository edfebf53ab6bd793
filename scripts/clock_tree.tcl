source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(CLOCK_DB)
set corner SS
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner [string toupper $::env(CLOCK_CORNER)]
}
set out_dir $project_dir/build/checks/clock_tree
if {[info exists ::env(CLOCK_OUT)]} {
  set out_dir [file normalize $::env(CLOCK_OUT)]
}
file mkdir $out_dir

# The shift session reads what the func session of its corner wrote, so the
# func session removes its figures first to avoid a stale file.
set mode func
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
}
set stem $out_dir/[string tolower $corner]
if {$mode eq "func"} {
  file delete ${stem}_func_report.txt
}

# WINDOWS
# Insertion from the clk_mem pin, in ps, from the specification's clock
# table. They are bars at SS. Other corners are reported only.
set window(clk_mem) {310 390}
set window(clk_d2) {380 460}
set window(clk_d4) {380 460}
set domains {clk_mem clk_d2 clk_d4}

# LIBRARIES
if {$corner eq "SS"} {
  read_libraries
} elseif {$corner eq "FF"} {
  source $platform_dir/liberty_suppressions.tcl
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                   OA_%s_FF_nldm_211120.lib.gz SIMPLE_%s_FF_nldm_211120.lib.gz
                   SEQ_%s_FF_nldm_220123.lib} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
  }
  # the macros have a typical view only
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
} else {
  puts "CLOCK FAIL: unknown corner $corner"
  exit 1
}

if {![file exists $database]} {
  puts "CLOCK FAIL: no database $database"
  exit 1
}
read_db $database

# CONSTRAINTS
if {$mode eq "func"} {
  read_sdc $sdc_file
} elseif {$mode eq "shift"} {
  set shift_sdc $project_dir/constraints/cumbia_ofmt_shift.sdc
  if {[info exists ::env(CLOCK_SHIFT_SDC)] && $::env(CLOCK_SHIFT_SDC) ne ""} {
    set shift_sdc [file normalize $::env(CLOCK_SHIFT_SDC)]
  }
  read_sdc $shift_sdc
} else {
  puts "CLOCK FAIL: unknown mode $mode"
  exit 1
}

# PARASITICS
set_parasitic_rc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Insertion is a nominal figure, so the OCV derates of the SDC are taken off.
set_propagated_clock [all_clocks]
unset_timing_derate
puts "CLOCK database $database, corner $corner, parasitics $parasitics"

# SINKS
# Register clock pins and every clocked input of a macro.
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend sinks $pin
  }
}
set macro_names {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin clocks] ne ""} {
        lappend sinks $pin
      }
    }
  }
}

# INTEGRATION REPORT
# Figures of every domain in both modes for the chip integrator. A figure
# that cannot be measured stays none, with its reason, and fails the report.
set report [dict create]
set problems {}

proc not_measured {reason} {
  global problems
  lappend problems $reason
  puts "REPORT FAIL: $reason"
}

# A scan clock mux passes the input whose select partner is held at 1.
proc mux_input {name} {
  set open {}
  foreach {clock select} {A1 A2 B1 B2} {
    if {[sta::pin_sim_logic_value [get_pins $name/$select]] eq "1" &&
        [sta::pin_sim_logic_value [get_pins $name/$clock]] eq "X"} {
      lappend open $clock
    }
  }
  if {[llength $open] == 1} {
    return [lindex $open 0]
  }
  return ""
}

# Gates from the root pin to the sinks, walked up from every sink through
# the clock input of each gate. A divider flop is passed through its clock
# pin and is not counted.
proc tree_gates {label pins root dividers} {
  set counts [dict create buffers 0 inverters 0 clock_gates 0 muxes 0]
  set seen [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        not_measured "$label gates: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
        return ""
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        if {$root ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
          not_measured "$label gates: net [$net getName] has no driver and does not reach the $root pin"
          return ""
        }
        break
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        break
      }
      dict set seen $name 1
      set master [[$inst getMaster] getName]
      set input ""
      if {[regexp {^(BUF|HB)} $master]} {
        dict incr counts buffers
        set input A
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        dict incr counts inverters
        set input A
      } elseif {[regexp {^ICG} $master]} {
        dict incr counts clock_gates
        set input CLK
      } elseif {[regexp {^AO22} $master] && [regexp {u_clk_(mem|d2|d4)_mux} $name]} {
        dict incr counts muxes
        set input [mux_input $name]
      } elseif {$name in $dividers} {
        set input CLK
      }
      if {$input eq ""} {
        not_measured "$label gates: the clock path of [get_full_name $pin] passes $name ($master)"
        return ""
      }
      set iterm [$inst findITerm $input]
    }
  }
  return $counts
}

proc measure_domain {mode domain pins clock root dividers} {
  global report
  set figures [dict create sinks [llength $pins]]
  foreach key {min mean max skew leaf_slew slew_sink gates buffers inverters clock_gates muxes} {
    dict set figures $key none
  }
  if {[llength $pins] == 0} {
    not_measured "$mode $domain: no sink"
    dict set report $mode domains $domain $figures
    return
  }

  # Insertion and leaf slew
  set arrivals {}
  set worst ""
  set odd {}
  foreach pin $pins {
    set clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {$clocks ne $clock || ![string is double -strict $arrival] || ![string is double -strict $slew] ||
        abs($arrival) > 1e6} {
      lappend odd [get_full_name $pin]
      continue
    }
    lappend arrivals $arrival
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  if {[llength $odd] > 0} {
    not_measured "$mode $domain: [llength $odd] of [llength $pins] sinks without a $clock arrival, [lindex $odd 0] first"
  } else {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set figures min $low
    dict set figures mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures max $high
    dict set figures skew [expr {$high - $low}]
    dict set figures leaf_slew [lindex $worst 0]
    dict set figures slew_sink [lindex $worst 1]
  }

  # Gates
  set counts [tree_gates "$mode $domain" $pins $root $dividers]
  if {$counts ne ""} {
    dict for {kind count} $counts {
      dict set figures $kind $count
    }
    dict set figures gates [tcl::mathop::+ {*}[dict values $counts]]
  }
  dict set report $mode domains $domain $figures
}

# Data arrival of the phase output at its port, from the root pin. The
# design before the phase output forwarded m_axis_aclk and cfg_clk instead,
# and only there is the port allowed to be absent.
proc measure_phase {mode root} {
  global report
  set ports [get_ports -quiet div_phase*]
  if {[llength $ports] == 0} {
    if {[llength [get_ports -quiet {m_axis_aclk cfg_clk}]] == 2} {
      dict set report $mode phase absent
    } else {
      not_measured "$mode div_phase: no such port"
    }
    return
  }
  if {[llength $ports] != 2} {
    not_measured "$mode div_phase: [llength $ports] ports, 2 expected"
  }
  foreach port $ports {
    set name [get_full_name $port]
    set arrivals {}
    foreach side {max min} {
      set path_end [lindex [find_timing_paths -to $port -path_delay $side] 0]
      if {$path_end eq "" || [catch {get_full_name [get_property $path_end startpoint_clock]} launch] ||
          $launch ne $root} {
        not_measured "$mode $name: no $side path from the $root pin"
        lappend arrivals none
      } else {
        lappend arrivals [expr {1e12 * [$path_end data_arrival_time]}]
      }
    }
    dict set report $mode phase $name $arrivals
  }
}

proc figure {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}

# SHIFT MODE
# scan_clk reaches every tree through its mux. The sinks keep the domain that
# the func session of this corner gave them, and the divider flops and their
# lockup latches stay out. This session writes the report of the corner.
if {$mode eq "shift"} {
  puts "CLOCK shift mode, constraints $shift_sdc"
  if {![file exists ${stem}_func_report.txt] || ![file exists ${stem}_sinks.txt]} {
    puts "REPORT FAIL: no func figures at $corner in $out_dir"
    exit 1
  }
  set file [open ${stem}_func_report.txt]
  lassign [read $file] func_database func_parasitics func_sdc func_report func_problems
  close $file
  if {$func_database ne $database || $func_parasitics ne $parasitics} {
    puts "REPORT FAIL: the func figures at $corner are of $func_database with $func_parasitics"
    exit 1
  }

  # Functional domains
  set file [open ${stem}_sinks.txt]
  while {[gets $file line] >= 0} {
    lassign [split $line " "] group name
    set group_of($name) $group
  }
  close $file
  set unlisted {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {![info exists group_of($name)]} {
      lappend unlisted $name
      continue
    }
    if {$group_of($name) in $domains} {
      lappend shift_pins($group_of($name)) $pin
    }
    unset group_of($name)
  }
  if {[llength $unlisted] > 0} {
    not_measured "shift: [llength $unlisted] sinks without a func domain, [lindex $unlisted 0] first"
  }
  if {[array size group_of] > 0} {
    not_measured "shift: [array size group_of] func sinks missing, [lindex [array names group_of] 0] first"
  }

  foreach domain $domains {
    if {![info exists shift_pins($domain)]} {
      set shift_pins($domain) {}
    }
    measure_domain shift $domain $shift_pins($domain) scan_clk scan_clk {}
  }
  measure_phase shift scan_clk
  set report [dict merge $func_report $report]
  set problems [concat $func_problems $problems]

  # Report
  set file $out_dir/integration_$corner.txt
  set out [open $file w]
  puts $out "Clock trees at $corner for the chip integrator"
  puts $out ""
  puts $out "Database    $database"
  puts $out "Parasitics  $parasitics"
  puts $out "Func mode   $func_sdc, times from the clk_mem pin"
  puts $out "Shift mode  $shift_sdc, times from the scan_clk pin"
  puts $out ""
  puts $out "Times are in ps with the OCV derates taken off. The sinks are the flop and SRAM clock pins of each"
  puts $out "functional domain, in shift mode as well, without the divider flops and their lockup latches. Gates are"
  puts $out "the buffers, inverters, clock gates and scan clock muxes between the pin and the sinks, each counted"
  puts $out "once. In func mode the clk_d2 and clk_d4 paths also pass their divider flop, which is not counted."
  puts $out "Dummy loads of the tree drive no sink and are not counted."
  puts $out ""
  set header [format "%-6s %-8s %6s %7s %7s %7s %6s %9s %6s %7s %9s %11s %5s" mode domain sinks min mean max skew \
    leaf_slew gates buffers inverters clock_gates muxes]
  puts $out $header
  puts "REPORT $header"
  foreach mode_name {func shift} {
    foreach domain $domains {
      set figures [dict get $report $mode_name domains $domain]
      set row [format "%-6s %-8s %6s %7s %7s %7s %6s %9s %6s %7s %9s %11s %5s" $mode_name $domain \
        {*}[lmap key {sinks min mean max skew leaf_slew gates buffers inverters clock_gates muxes} {
          figure [dict get $figures $key]
        }]]
      puts $out $row
      puts "REPORT $row"
    }
  }
  puts $out ""

  # Phase output
  set header [format "%-14s %-6s %-9s %8s %8s" port mode from max min]
  puts $out $header
  puts "REPORT $header"
  foreach {mode_name root} {func clk_mem shift scan_clk} {
    set phase [dict get $report $mode_name phase]
    if {$phase eq "absent"} {
      set row [format "%-14s %-6s %s" div_phase $mode_name \
        "absent, the database has the forwarded clocks m_axis_aclk and cfg_clk"]
      puts $out $row
      puts "REPORT $row"
      continue
    }
    dict for {port arrivals} $phase {
      set row [format "%-14s %-6s %-9s %8s %8s" $port $mode_name $root {*}[lmap value $arrivals {figure $value}]]
      puts $out $row
      puts "REPORT $row"
    }
  }
  puts $out ""

  # Worst leaf slew
  puts $out "Worst leaf slew"
  foreach mode_name {func shift} {
    foreach domain $domains {
      set figures [dict get $report $mode_name domains $domain]
      puts $out [format "  %-6s %-8s %6s %s" $mode_name $domain [figure [dict get $figures leaf_slew]] \
        [dict get $figures slew_sink]]
    }
  }

  if {[llength $problems] > 0} {
    puts $out ""
    puts $out "Not measured"
    foreach problem $problems {
      puts $out "  $problem"
    }
    close $out
    puts "REPORT FAIL at $corner: figures not measured for [llength $problems] reasons, see $file"
    exit 1
  }
  close $out
  puts "REPORT PASS at $corner: $file"
  exit 0
}

# DIVIDER FLOPS
# The flops that drive the clk_d2 and clk_d4 muxes hang on an early clk_mem
# branch and belong to no window. They are found from each generated clock's
# source pin back through buffers and inverters.
proc driving_registers {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend found {*}[driving_registers [$inst findITerm A]]
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set block [ord::get_db_block]
set divider_flops {}
foreach clock {clk_d2 clk_d4} {
  foreach source [get_property [get_clocks $clock] sources] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $source]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend divider_flops {*}[driving_registers $iterm]
      }
    }
  }
}
if {[llength $divider_flops] != 2} {
  puts "CLOCK FAIL: [llength $divider_flops] divider flops found, 2 expected: $divider_flops"
  exit 1
}

# The lockup latches after the divider flops share their branch.
set branch_latches {}
foreach name $divider_flops {
  foreach iterm [[[[$block findInst $name] findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match scan_lockup_* [$inst getName]] && [$inst getName] ni $branch_latches} {
      lappend branch_latches [$inst getName]
    }
  }
}

# INSERTION
set failures 0
set listing [open $out_dir/[string tolower $corner]_sinks.txt w]
foreach domain $domains {
  set values($domain) {}
}
set odd_sinks 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_full_name [get_property $pin clocks]]
  set instance [get_full_name [get_cells -of_objects $pin]]
  set arrival [get_property $pin arrival_max_rise]
  if {$instance in $divider_flops} {
    puts "CLOCK divider flop $name on $clocks: [format %.1f $arrival] ps"
    puts $listing "divider $name [format %.1f $arrival]"
    continue
  }
  if {$instance in $branch_latches} {
    puts "CLOCK divider lockup latch $name on $clocks: [format %.1f $arrival] ps"
    puts $listing "divider $name [format %.1f $arrival]"
    continue
  }
  if {[llength $clocks] != 1 || $clocks ni $domains || ![string is double -strict $arrival]} {
    if {$odd_sinks < 5} {
      puts "CLOCK FAIL: sink $name has clocks {$clocks} and arrival $arrival"
    }
    incr odd_sinks
    continue
  }
  lappend values($clocks) [list $arrival $name]
  lappend domain_pins($clocks) $pin
  puts $listing "$clocks $name [format %.1f $arrival]"
}
close $listing
if {$odd_sinks > 0} {
  puts "CLOCK FAIL: $odd_sinks sinks without exactly one functional clock"
  incr failures
}

# DOMAINS
set tag [string tolower $corner]
foreach domain $domains {
  set count [llength $values($domain)]
  if {$count == 0} {
    puts "CLOCK FAIL: $domain has no sink"
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 $values($domain)]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  set total 0.0
  foreach item $sorted {
    set total [expr {$total + [lindex $item 0]}]
  }
  set mean [expr {$total / $count}]
  puts "FIGURE insertion_${tag}_${domain}_sinks $count"
  puts "FIGURE insertion_${tag}_${domain}_min [format %.1f $low]"
  puts "FIGURE insertion_${tag}_${domain}_mean [format %.1f $mean]"
  puts "FIGURE insertion_${tag}_${domain}_max [format %.1f $high]"
  puts "FIGURE skew_${tag}_${domain} [format %.1f [expr {$high - $low}]]"
  if {$corner ne "SS"} {
    continue
  }
  lassign $window($domain) lower upper
  set outside {}
  foreach item $sorted {
    lassign $item arrival name
    if {$arrival < $lower || $arrival > $upper} {
      lappend outside $item
    }
  }
  if {[llength $outside] == 0} {
    puts "PASS $domain: $count sinks within $lower..$upper ps"
  } else {
    puts "FAIL $domain: [llength $outside] of $count sinks outside $lower..$upper ps"
    set shown $outside
    if {[llength $outside] > 6} {
      set shown [list {*}[lrange $outside 0 2] {*}[lrange $outside end-2 end]]
    }
    foreach item $shown {
      puts "  [lindex $item 1] [format %.1f [lindex $item 0]] ps"
    }
    incr failures
  }
}

# INTEGRATION FIGURES
# Written for the shift session of this corner, which writes the report.
if {$odd_sinks > 0} {
  not_measured "func: $odd_sinks sinks without exactly one functional clock"
}
foreach domain $domains {
  if {![info exists domain_pins($domain)]} {
    set domain_pins($domain) {}
  }
  measure_domain func $domain $domain_pins($domain) $domain clk_mem $divider_flops
}
measure_phase func clk_mem
set out [open ${stem}_func_report.txt w]
puts $out [list $database $parasitics $sdc_file $report $problems]
close $out

if {$failures > 0} {
  puts "CLOCK FAIL: $failures failures at $corner"
  exit 1
}
if {$corner eq "SS"} {
  puts "CLOCK PASS at SS"
} else {
  puts "CLOCK $corner reported, the windows are judged at SS"
}
