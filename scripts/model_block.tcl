source [file join [file dirname [info script]] .. flow backend_common.tcl]

# FLAT TIMING OF THE BLOCK
# The routed database with its SPEF and the block's SDC. Each port's slack is
# written with the port budgets as plain numbers, because the block's SDC
# counts them from a register clock pin that a top level lacks.
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set out_file [file normalize $::env(MODEL_OUT)]/${mode}_$corner.block
foreach file [list $::env(MODEL_DB) $::env(MODEL_SPEF) $::env(MODEL_SDC)] {
  if {![file exists $file]} {
    puts "MODEL FAIL: no $file"
    exit 1
  }
}
read_corner_libraries $corner
read_db $::env(MODEL_DB)
set_parasitic_rc
set_wire_rc -clock -layer M5
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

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

set out [open $out_file.tmp w]
foreach clock [all_clocks] {
  set sources {}
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
  puts $out [list clock [get_name $clock] [get_property $clock period] \
    [expr {[llength [get_ports -quiet $sources]] == [llength $sources] ? $sources : {}}]]
}

# An output's delay is counted back to the clock edge at the block's pin.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  lappend ports $name $direction
  foreach side {max min} {
    set end [port_end $port $side]
    if {$end eq ""} {
      continue
    }
    set slack($name,$side) [$end slack]
    if {$direction eq "input"} {
      set start [lindex [get_property $end points] 0]
      set budget($name,$side) [list input [get_name [get_property $end startpoint_clock]] [get_property $start arrival]]
    } else {
      set margin [ps [$end margin]]
      set delay [expr {$side eq "max" ? $margin : -$margin}]
      set budget($name,$side) [list output [get_name [get_property $end endpoint_clock]] \
        [expr {$delay - [ps [$end target_clk_delay]]}]]
    }
  }
}

# Common clock path credit
# The block takes back the pessimism of the clock path that a port register
# shares with the reference register of its budget, the divider and clock
# mux of clk_d2 and clk_d4. A top level with an ideal clock has no such
# path, so the credit goes into the budget, and the top level asks for what
# the block asked for.
set sta_crpr_enabled 0
foreach {name direction} $ports {
  foreach side {max min} {
    if {![info exists slack($name,$side)]} {
      continue
    }
    set credit [ps [expr {$slack($name,$side) - [[port_end [get_ports $name] $side] slack]}]]
    lassign $budget($name,$side) kind clock value
    set value [expr {$side eq "max" ? $value - $credit : $value + $credit}]
    set budget($name,$side) [list $kind $clock $value]
  }
}
set sta_crpr_enabled 1

foreach {name direction} $ports {
  puts $out [list port $name $direction]
  foreach side {max min} {
    if {[info exists slack($name,$side)]} {
      puts $out [list slack $name $side [ps $slack($name,$side)]]
      lassign $budget($name,$side) kind clock value
      puts $out [list $kind $name $side $clock $value]
    }
  }
}
close $out
file rename -force $out_file.tmp $out_file
puts "MODEL block timing at $corner in $mode mode written"
