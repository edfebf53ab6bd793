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
read_sdc $sdc_file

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

if {$failures > 0} {
  puts "CLOCK FAIL: $failures failures at $corner"
  exit 1
}
if {$corner eq "SS"} {
  puts "CLOCK PASS at SS"
} else {
  puts "CLOCK $corner reported, the windows are judged at SS"
}
