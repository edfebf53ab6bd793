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

# Arrival of the clock at the single pin behind its port, so that every arc
# counts from the model's clock pin and the top level's own driver takes the
# place of the block's.
proc model_clock_drive {port_name side} {
  set loads [get_pins -quiet -of_objects [get_nets $port_name]]
  if {[llength $loads] != 1} {
    model_fail "$port_name must drive exactly one pin, it drives [llength $loads]"
  }
  set vertex [lindex [[lindex $loads 0] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [model_path_clock $path] 0] eq $port_name} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    model_fail "no clock arrival behind $port_name"
  }
  return [tcl::mathfunc::$side {*}$found]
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

# write_timing_model leaves the arrivals to be found again.
sta::worst_slack_cmd max
set clock_early [model_clock_drive $model_clock min]
set clock_late [model_clock_drive $model_clock max]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}

# SETUP AND HOLD OF THE INPUTS
# Data delay from the first pin behind the port, for the same reason as the
# clock. Setup takes the late data and early clock, hold the reverse.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } elseif {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}

foreach port $inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                     -group_path_count $model_paths -endpoint_path_count 1] {
        if {![$end is_check]} {
          model_fail "$name reaches [get_full_name [$end pin]], which is no register"
        }
        model_check_clock [get_name [$end target_clk]] $name
        set points [get_property $end points]
        set data [expr {[$end data_arrival_time] - [[lindex $points 1] arrival]}]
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
          if {$extreme eq "" || ($side eq "max" ? $arrival > $extreme : $arrival < $extreme)} {
            set extreme $arrival
          }
        }
        if {$extreme ne ""} {
          set drive [expr {$side eq "max" ? $clock_late : $clock_early}]
          lappend delay($name,$side,$edge) [model_ps [expr {$extreme - $drive}]]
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
