set database $::env(SCAN_DB)
set out_dir $::env(SCAN_OUT)
set chain_count 16
set failures 0

if {![file exists $database]} {
  puts "SCAN FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps and fill have no model and no signal pin, so they leave the
# in-memory copy before the netlist is written.
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "SCAN $removed physical cells left out of the netlist"

# CHAIN STOPS
# The next element of a chain is the one scan input, lockup latch or scan
# output reached from a net through buffers and inverters. Functional loads
# on the same nets are passed over.
proc chain_stops {net} {
  set stops {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst $inverted]
      } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
        lappend stops [list latch $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $inverted]
        }
      } elseif {[regexp {^INV} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {1 - $inverted}]]
        }
      }
    }
  }
  return $stops
}

proc output_net {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [list [$iterm getNet] [expr {$name eq "QN"}]]
    }
  }
  return [list NULL 0]
}

# TRACE
set table [open $out_dir/chains.txt.tmp w]

# Chain list for the tester: every element in shift order, with the number of
# inversions from scan_in to its scan input taken modulo 2.
set chain_list [open $out_dir/chain_list.txt.tmp w]
set origin [file tail $database]
set commit_file [file join [file dirname $database] views design_commit]
if {[file exists $commit_file]} {
  set commit_channel [open $commit_file]
  append origin " of design commit [string trim [read $commit_channel]]"
  close $commit_channel
}
puts $chain_list "# Written by make scan-shift (scripts/scan_shift.tcl) from $origin"
puts $chain_list "# chain position kind instance inverted stored"
puts $chain_list "# inverted: an odd number of inversions lies between scan_in and the element's scan input"
puts $chain_list "# stored: the flop holds its register's value, or its inverse (a flop named <register>_inverted)"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length 0
  set inversions 0
  set lockups 0
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "SCAN FAIL: chain $chain has no connected scan_in\[$chain\]"
    incr failures
    continue
  }
  set net [$port getNet]
  set end ""
  while {$end eq ""} {
    set stops [chain_stops $net]
    if {[llength $stops] != 1} {
      set names {}
      foreach stop $stops {
        lappend names [[lindex $stop 1] getName]
      }
      set end "net [$net getName] reaches [llength $stops] chain elements: [lrange $names 0 4]"
      break
    }
    lassign [lindex $stops 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set name [$object getName]
    if {[info exists chain_of($name)]} {
      set end "[$object getName] is reached twice"
      break
    }
    set chain_of($name) $chain
    if {$kind eq "flop"} {
      incr length
    } else {
      incr lockups
    }
    set stored [expr {$kind ne "flop" ? "-" : [regexp {_inverted(\$|$)} $name] ? "inverse" : "value"}]
    puts $chain_list "$chain [expr {$length + $lockups}] [expr {$kind eq "flop" ? "flop" : "lockup"}] $name [expr {$inversions % 2}] $stored"
    lassign [output_net $object] net output_inverts
    incr inversions $output_inverts
    if {$net eq "NULL"} {
      set end "[$object getName] has no output net"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "SCAN FAIL: chain $chain from scan_in\[$chain\] does not end at scan_out\[$chain\]: $end"
    incr failures
    continue
  }
  set parity [expr {$inversions % 2}]
  puts $table "$chain $length $parity $lockups"
  puts "SCAN chain $chain length $length inversions $inversions parity $parity lockups $lockups"
  lappend lengths $length
}
close $table
close $chain_list

# COVERAGE
set scan_flops 0
set unchained {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![info exists chain_of([$inst getName])]} {
      lappend unchained [$inst getName]
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
puts "FIGURE scan_flops $scan_flops"
if {[llength $unchained] > 0} {
  puts "SCAN FAIL: [llength $unchained] scan flops on no chain, first [lrange $unchained 0 4]"
  incr failures
}
if {[llength $plain_flops] > 0} {
  puts "SCAN FAIL: [llength $plain_flops] flops without scan, first [lrange $plain_flops 0 4]"
  incr failures
}

# BALANCE
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  puts "FIGURE scan_chain_min $shortest"
  puts "FIGURE scan_chain_max $longest"
  puts "FIGURE scan_chain_spread_percent [format %.2f $spread]"
  if {$shortest > 0 && $spread <= 10.0} {
    puts "PASS scan chain lengths within 10% ($shortest to $longest)"
  } else {
    puts "FAIL scan chain lengths not within 10% ($shortest to $longest)"
    incr failures
  }
}

# NETLIST
write_verilog $out_dir/netlist.v

if {$failures > 0} {
  puts "SCAN FAIL: $failures structural failures"
  exit 1
}
file rename -force $out_dir/chains.txt.tmp $out_dir/chains.txt
file rename -force $out_dir/chain_list.txt.tmp $out_dir/chain_list.txt
puts "SCAN structure traced"
