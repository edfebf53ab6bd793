# The procs synth, json and splitnets below stand in for the Yosys commands
# inside the stock script. They must exist before that script imports the
# commands, because the import skips a name that is already taken.
yosys -import

proc glob_pattern { name } {
  return [string map {[ ? ] ? * ? \\ ?} $name]
}

# ELEMENT WIDTHS
# Read from the checkpoint as text and keyed by the declaration's source
# location, which the widened memory cell keeps. Setting an attribute in the
# design instead would add a name to Yosys and shift its hash order, and ABC
# then maps the logic differently.
proc element_widths { checkpoint } {
  set widths [dict create]
  set source ""
  set stream [open $checkpoint r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*attribute \\src "(.*)"$} $line -> location] } {
      set source $location
    } elseif { [regexp {^\s*memory\s+(.*)\s+\S+$} $line -> options] } {
      set width 1
      regexp {width\s+(\d+)} $options -> width
      if { [dict exists $widths $source] && [dict get $widths $source] != $width } {
        dict set widths $source ambiguous
      } else {
        dict set widths $source $width
      }
      set source ""
    } elseif { ![regexp {^\s*attribute } $line] } {
      set source ""
    }
  }
  close $stream
  return $widths
}

# ARRAY SHAPES
# Coarse synthesis widens register arrays (opt_mem_widen), and memory_map
# then names a flop after the widened word, so cb_store[9] bit 3 comes out as
# cb_store[1][13]. The shapes are taken where the stock script writes its
# memory dump, the last point at which the memory cells still exist.
set widened_arrays [dict create]
set arrays_renamed 0

proc json { args } {
  set top $::env(DESIGN_NAME)
  set widths [element_widths $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
  foreach path [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
    if { $path eq "" } {
      continue
    }
    set cell [string range $path [expr { [string first "/" $path] + 1 }] end]
    set word_width [rtlil::get_param -uint $top $cell WIDTH]
    set words [rtlil::get_param -uint $top $cell SIZE]
    set offset [rtlil::get_param -uint $top $cell OFFSET]
    set source [rtlil::get_attr -string $top $cell src]
    if { ![dict exists $widths $source] || [dict get $widths $source] eq "ambiguous" } {
      error "array $cell: no single declared width at $source"
    }
    set element_width [dict get $widths $source]
    if { $word_width % $element_width != 0 } {
      error "array $cell: word of $word_width bits, element of $element_width"
    }
    set name [string trimleft [rtlil::get_param -string $top $cell MEMID] "\\"]
    if { $word_width > $element_width } {
      dict set ::widened_arrays $name [list $word_width $words $offset $element_width]
    }
  }
  yosys json {*}$args
}

# RENAME
# Done once the netlist is mapped and its buses are split, so that no
# optimisation or mapping step sees other names than before.
proc select_list { pattern } {
  return [split [string trim [tee -q -s result.string select -list $pattern]] "\n"]
}

proc splitnets { args } {
  yosys splitnets {*}$args
  if { $::arrays_renamed } {
    return
  }
  set ::arrays_renamed 1
  set top $::env(DESIGN_NAME)
  set renames [list]

  dict for {name shape} $::widened_arrays {
    lassign $shape word_width words offset element_width
    if { $offset != 0 } {
      error "array $name starts at $offset"
    }
    set ratio [expr { $word_width / $element_width }]
    set prefix "$top/$name\["

    set nets [dict create]
    foreach path [select_list [glob_pattern $top]/w:[glob_pattern $name]?*?] {
      dict set nets [string range $path [string length "$top/"] end] 1
    }

    foreach path [select_list [glob_pattern $top]/c:[glob_pattern $name]?*] {
      if { [string first $prefix $path] != 0 } {
        continue
      }
      set cell [string range $path [string length "$top/"] end]
      set index [string range $cell [string length $name] end]
      if { ![regexp {^\[(\d+)\]\[(\d+)\](\$.*)$} $index -> word bit suffix] } {
        continue
      }
      set element [expr { $word * $ratio + $bit / $element_width }]
      set element_bit [expr { $bit % $element_width }]
      lappend renames $cell "$name\[$element\]\[$element_bit\]$suffix"
      if { [dict exists $nets "$name\[$word\]\[$bit\]"] } {
        lappend renames "$name\[$word\]\[$bit\]" "$name\[$element\]\[$element_bit\]"
      }
    }
  }

  if { [dict size $::widened_arrays] > 0 && [llength $renames] == 0 } {
    error "no flop of the widened arrays found"
  }

  # Two passes, because a new name can still be held by another element.
  yosys cd $top
  foreach {old new} $renames {
    yosys rename $old $old\$relabel
  }
  foreach {old new} $renames {
    yosys rename $old\$relabel $new
  }
  yosys cd ..
  puts "Array flops and nets renamed to their elements: [expr { [llength $renames] / 2 }]"
}

# KEEP APART
# opt_merge joins flops that load the same next state, and the rtl check of
# sign-off then finds no partner for the register that goes. A flop with keep
# is merged only into a twin without it, so both registers of a pair are
# listed. Only live registers may be listed, since keep also holds a flop that
# nothing reads.
set keep_apart {
  u_clock_reset.div_phase u_clock_reset.divider
  u_front_end.u_distributor.read_valid u_front_end.u_tile_fetcher.popped_late
}
foreach walker {u_back_end.u_order.u_walk u_back_end.u_buffer.u_walk} {
  foreach register {stripe_start stripe_end row_start row_end frame_tiles} {
    lappend keep_apart $walker.$register
  }
}

# The walkers keep the binary state code of the RTL. Recoded to one-hot, the
# LOAD flop of each walker loads the same as the tile fetcher's header state
# bit for a new frame, and the three are merged.
set binary_state {u_back_end.u_order.u_walk.state u_back_end.u_buffer.u_walk.state}
set flops_marked 0

proc register_wire { name } {
  set top $::env(DESIGN_NAME)
  set split [string last "." $name]
  set wire "w:[glob_pattern [string range $name [expr { $split + 1 }] end]]"
  if { $split < 0 } {
    return "$top/$wire"
  }
  return "*\$$top.[glob_pattern [string range $name 0 [expr { $split - 1 }]]]/$wire"
}

proc synth { args } {
  if { !$::flops_marked } {
    set ::flops_marked 1
    foreach name $::keep_apart {
      set wire [register_wire $name]
      set flops [split [string trim [tee -q -s result.string select -list $wire %ci1:+\[Q\] $wire %d]] "\n"]
      if { [llength $flops] != 1 } {
        error "register $name: [llength $flops] flops found"
      }
      yosys setattr -set keep 1 [glob_pattern [lindex $flops 0]]
    }
    foreach name $::binary_state {
      set wire [select_list [register_wire $name]]
      if { [llength $wire] != 1 } {
        error "state register $name not found"
      }
      yosys setattr -set fsm_encoding {"none"} [glob_pattern [lindex $wire 0]]
    }
    puts "Flops kept apart: [llength $::keep_apart], state registers left binary: [llength $::binary_state]"
  }
  yosys synth {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
