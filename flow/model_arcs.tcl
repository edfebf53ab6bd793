# DATA ARCS
# write_timing_model relates arcs only to clocks that start at a port, leaves
# the derates out and gives one clock-to-output delay, so its data arcs are
# replaced with the block's own timing from the mode's clock pin. The late
# library takes the latest clock-to-output delays, the early one the earliest.
set model_loads {0 2 4 6 10 20 40 80}
set model_paths 20

proc model_ps {seconds} {
  return [expr {1e12 * $seconds}]
}

proc model_fail {message} {
  puts "Error: model arcs: $message"
  exit 1
}

# Clock and edge of a path from its tag
proc model_path_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    return {}
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# Every launching or capturing clock must be the mode's clock or divided
# from it inside the block.
proc model_check_clock {clock port_name} {
  global model_clock
  if {$clock eq $model_clock} {
    return
  }
  set object [get_clocks -quiet $clock]
  if {$object eq "" || ![get_property $object is_generated]} {
    model_fail "$port_name is timed on $clock, which is not $model_clock or divided from it"
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}

set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } elseif {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}

# DRIVE AT THE TOP LEVEL
# The timer keeps a port's driver and the wire behind it in one delay. Each
# arc therefore counts from the arrival that a top level gets at the pin
# with the constraints' driver and the pin's capacitance, found in an sta
# session of its own on the skeleton, so that the wire stays inside the arc.
set probe [file rootname $model_skeleton]_drive
set buses {}
foreach port $inputs {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $name {}
  }
}
set out [open $probe.v w]
puts $out "module drive_probe ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $out "  input $range$bus;"
}
puts $out "  cumbia_ofmt block ([join [lmap bus [dict keys $buses] {format .%s(%s) $bus $bus}] {, }]);"
puts $out "endmodule"
close $out

set out [open $probe.tcl w]
foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_*VT_${corner}_*.lib*] {
  puts $out [list read_liberty $file]
}
puts $out [list read_liberty $model_skeleton]
puts $out [list read_verilog $probe.v]
puts $out "link_design drive_probe"
puts $out "create_clock -name probe -period 10000"
puts $out "set_input_delay 0 -clock probe \[all_inputs\]"
set in [open $model_sdc]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line] || [regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s*$} $line]} {
    puts $out $line
  }
}
close $in
puts $out {
sta::worst_slack_cmd max
foreach port [all_inputs] {
  set vertex [lindex [[get_pins block/[get_full_name $port]] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 3] eq "probe"} {
          puts [list DRIVE [get_full_name $port] $edge $side [$path arrival]]
        }
      }
      $paths finish
    }
  }
}
}
close $out
if {[catch {exec sta -no_splash -exit $probe.tcl 2>@1} log]} {
  model_fail "drive session: [lindex [split $log \n] end]"
}
foreach line [split $log "\n"] {
  if {[lindex $line 0] eq "DRIVE"} {
    lassign $line - name edge side seconds
    set drive($name,$edge,$side) $seconds
  }
}
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {min max} {
      if {![info exists drive($name,$edge,$side)]} {
        model_fail "no drive of $name in the drive session"
      }
    }
  }
}
set clock_early $drive($model_clock,rise,min)
set clock_late $drive($model_clock,rise,max)

# SETUP AND HOLD OF THE INPUTS
# Setup takes the late data and early clock, hold the reverse.
sta::worst_slack_cmd max
foreach port $inputs {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                     -group_path_count $model_paths -endpoint_path_count 1] {
        if {![$end is_check]} {
          model_fail "$name reaches [get_full_name [$end pin]], which is no register"
        }
        model_check_clock [get_name [$end target_clk]] $name
        set start [lindex [get_property $end points] 0]
        set data [expr {[$end data_arrival_time] - [$start arrival] - $drive($name,$edge,$side)}]
        set clock [$end target_clk_delay]
        if {$side eq "max"} {
          set value [expr {$data + [$end margin] - ($clock - $clock_early)}]
        } else {
          set value [expr {$clock - $clock_late + [$end margin] - $data}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        set constraint($name,$side,$edge) [model_ps $worst]
      }
    }
  }
}

# SETUP MULTICYCLE TO AN OUTPUT
# A setup multicycle of N launch periods moves the launch edge of a path
# back, and the timer counts that shift into the arrival. The top level times
# every arc of a port over one period of the port's clock, so the arc is
# counted from its own launching edge and moved by the difference between
# that period and the N launch periods that the block allows.
proc model_cycle_shift {end clock launch_shift} {
  set launch_period [[sta::find_clock $clock] period]
  set target_period [[$end target_clk] period]
  set capture_near [expr {[$end data_required_time] + [$end margin] - [$end target_clk_delay]}]
  set cycles [expr {round(($capture_near - $launch_shift) / $launch_period)}]
  set division [expr {$target_period / $launch_period}]
  if {$cycles < 1 || abs($division - round($division)) > 1e-6} {
    model_fail "[get_full_name [$end pin]]: a setup multicycle of $cycles periods of $clock into [get_name [$end target_clk]]"
  }
  return [expr {(round($division) - $cycles) * $launch_period}]
}

# CLOCK TO OUTPUT
# Each output is timed at every load of the table, the latest and earliest
# arrival counted from the launching edge. The SPEF is read again after each
# set_load, because the timer keeps the load of its first reduction of a net
# and would time every smaller load like the SDC's.
foreach load $model_loads {
  set_load $load $outputs
  read_spef $model_spef
  foreach port $outputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        set extreme {}
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side \
                       -group_path_count $model_paths -endpoint_path_count $model_paths] {
          lassign [model_path_clock [$end path]] clock clock_edge
          if {$clock eq ""} {
            continue
          }
          model_check_clock $clock $name
          set arrival [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $clock_edge]}]
          set launch_shift [expr {[$end data_arrival_time] - [[lindex [get_property $end points] end] arrival]}]
          if {$side eq "max" && abs($launch_shift) > 1e-13} {
            set arrival [expr {$arrival - $launch_shift + [model_cycle_shift $end $clock $launch_shift]}]
          }
          if {$extreme eq "" || ($side eq "max" ? $arrival > $extreme : $arrival < $extreme)} {
            set extreme $arrival
          }
        }
        if {$extreme ne ""} {
          set clock_arrival [expr {$side eq "max" ? $clock_late : $clock_early}]
          lappend delay($name,$side,$edge) [model_ps [expr {$extreme - $clock_arrival}]]
          lappend slew($name,$side,$edge) [get_property $pin slew_${side}_$edge]
        }
      }
    }
  }
}

# LIBERTY
proc model_table {kind index values} {
  set lines [list "        $kind\(model_load) \{"]
  lappend lines "          index_1(\"[join $index {, }]\");"
  lappend lines "          values(\"[join [lmap value $values {format %.4f $value}] {, }]\");"
  lappend lines "        \}"
  return $lines
}

proc model_pin_arcs {name capacitance side} {
  global model_clock model_loads constraint delay slew
  set lines {}
  foreach check {max min} type {setup_rising hold_rising} {
    set tables {}
    foreach edge {rise fall} {
      if {[info exists constraint($name,$check,$edge)]} {
        lappend tables "        ${edge}_constraint(scalar) \{" \
          "          values(\"[format %.4f $constraint($name,$check,$edge)]\");" "        \}"
      }
    }
    if {[llength $tables]} {
      lappend lines "      timing() \{" "        related_pin : \"$model_clock\";" "        timing_type : $type;" \
        {*}$tables "      \}"
    }
  }
  set index [lmap load $model_loads {format %.4f [expr {$load + $capacitance}]}]
  set tables {}
  foreach edge {rise fall} {
    if {[info exists delay($name,$side,$edge)]} {
      lappend tables {*}[model_table cell_$edge $index $delay($name,$side,$edge)]
      lappend tables {*}[model_table ${edge}_transition $index $slew($name,$side,$edge)]
    }
  }
  if {[llength $tables]} {
    lappend lines "      timing() \{" "        related_pin : \"$model_clock\";" "        timing_type : rising_edge;" \
      {*}$tables "      \}"
  }
  return $lines
}

set in [open $model_skeleton]
set skeleton [split [read $in] "\n"]
close $in

foreach side {max min} file [list $model_late $model_early] {
  set library [file rootname [file tail $file]]
  regsub {^final} $library cumbia_ofmt library
  set lines {}
  set pin ""
  set in_timing 0
  foreach line $skeleton {
    if {[regexp {^library \(} $line]} {
      lappend lines "library ($library) \{"
      continue
    }
    if {[regexp {^  comment\s*:} $line]} {
      lappend lines "  comment : \"$model_comment\";"
      continue
    }
    if {[regexp {^  (type|cell) ?\(} $line] && ![info exists template_written]} {
      lappend lines "  lu_table_template(model_load) \{" "    variable_1 : total_output_net_capacitance;" \
        "    index_1(\"[join $model_loads {, }]\");" "  \}"
      set template_written 1
    }
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
      set capacitance 0
      lappend lines $line
      continue
    }
    if {$pin ne "" && [regexp {^      capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
      lappend lines $line
      continue
    }
    if {$pin ne "" && !($pin in $clock_ports)} {
      if {$line eq "      timing() \{"} {
        set in_timing 1
        continue
      }
      if {$in_timing} {
        if {$line eq "      \}"} {
          set in_timing 0
        }
        continue
      }
      if {$line eq "    \}"} {
        lappend lines {*}[model_pin_arcs $pin $capacitance $side]
      }
    }
    if {$pin ne "" && $line eq "    \}"} {
      set pin ""
    }
    lappend lines $line
  }
  unset template_written
  set out [open $file.tmp w]
  puts -nonewline $out [join $lines "\n"]
  close $out
  file rename -force $file.tmp $file
}
set constrained [lsort -unique [lmap key [array names constraint] {lindex [split $key ,] 0}]]
set driven [lsort -unique [lmap key [array names delay] {lindex [split $key ,] 0}]]
puts "MODEL arcs: [llength $constrained] inputs and [llength $driven] outputs related to $model_clock"
