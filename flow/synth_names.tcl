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
  write_inverted_flops [dict create {*}$renames]
}

# The list of flops that store the inverted value, one instance a line, by
# the names of the written netlist. The scan chain list reads it.
proc write_inverted_flops { renames } {
  set top [glob_pattern $::env(DESIGN_NAME)]
  set cells [dict create]
  foreach path [flop_list "$top/c:*"] {
    dict set cells [string range $path [expr { [string first "/" $path] + 1 }] end] 1
  }
  set names {}
  set missing 0
  foreach name $::inverted_flops {
    if { [dict exists $renames $name] } {
      set name [dict get $renames $name]
    }
    if { [dict exists $cells $name] } {
      lappend names $name
    } else {
      incr missing
    }
  }

  # Named <register>_inverted, with the register's name on QN (see INVERTED
  # STORAGE). ABC names a net after any of its aliases, such as a port of the
  # module above or a slice of the register that the RTL names, and the rtl
  # check then finds no partner for the register.
  set objects $::env(OBJECTS_DIR)
  set stream [open $objects/inverted_flops.txt w]
  puts $stream [join $names "\n"]
  close $stream
  yosys write_verilog -noattr -norename -nohex -nodec $objects/inverted_names.v
  puts [exec $::env(PYTHON_EXE) [file join [file dirname $::env(SYNTH_SCRIPT)] synth_polarity.py] \
    --net-names $objects/inverted_names.v $objects/inverted_flops.txt $objects/inverted_renames.txt]
  set net_renames [read_names $objects/inverted_renames.txt]
  set renamed {}
  foreach name $names {
    set split [string first "\$" $name]
    if { $split < 0 } {
      lappend renamed $name "${name}_inverted"
    } else {
      lappend renamed $name "[string range $name 0 [expr { $split - 1 }]]_inverted[string range $name $split end]"
    }
  }
  yosys cd $::env(DESIGN_NAME)
  foreach {old new} [concat $net_renames $renamed] {
    yosys rename $old $new
  }
  yosys cd ..
  set renamed [lmap {old new} $renamed { set new }]

  set stream [open $::env(RESULTS_DIR)/1_synth_inverted.txt w]
  puts $stream "# Flops that store the inverted value of their register (flow/synth_names.tcl)"
  puts $stream [join [lsort $renamed] "\n"]
  close $stream
  puts "Inverted storage: [llength $names] flops listed, $missing merged or removed after the flop mapping"
}

# ONE FLOP A REGISTER
# opt_merge joins flops that load the same next state. The rtl check of
# sign-off pairs such merged registers only while every flop is named after
# its register, and a flop that stores the inverted value is not (see below):
# with a single flop renamed, 198 merged registers of the RTL were left
# without a partner (runs/inverted_storage_1.rst). Every flop gets keep
# before coarse synthesis, so that no two registers share one. The block
# holds no register that nothing reads, which keep would also hold.
# The walkers keep the binary state code of the RTL. Recoded to one-hot, the
# LOAD flop of each walker loads the same as the tile fetcher's header state
# bit for a new frame, and the three are merged. The divider's move code stays
# binary too, as the register that the RTL names.
set binary_state {u_back_end.u_order.u_walk.state u_back_end.u_buffer.u_walk.state u_clock_reset.move}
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
    set flops [llength [select_list t:\$*dff*]]
    yosys setattr -set keep 1 t:\$*dff*
    foreach name $::binary_state {
      set wire [select_list [register_wire $name]]
      if { [llength $wire] != 1 } {
        error "state register $name not found"
      }
      yosys setattr -set fsm_encoding {"none"} [glob_pattern [lindex $wire 0]]
    }
    puts "Flop cells kept apart: $flops, state registers left binary: [llength $::binary_state]"
  }
  yosys synth {*}$args
}

# INVERTED STORAGE
# DFFHQN and SDFH have only QN, so a flop that stores its register's true
# value needs an inverter wherever that value is read, and a shift register
# needs one between every two stages. A flop that stores the inverse gives
# the register on QN. Which flops store the inverse is read off a trial
# mapping with every flop storing the true value (flow/synth_polarity.py).
# Each chosen flop gets an inverter on both sides ahead of the flop mapping,
# whose own inverter behind QN cancels the output one, while ABC takes the
# input one into the logic in front. Its enable and synchronous reset are
# turned into logic first, so a reset value flips with the rest.
# The rtl check takes a flop named after its register as storing the true
# value. A chosen flop is therefore named <register>_inverted, and its QN
# net, which carries the register, keeps the register's name.
# The divider, reset register and reset sequencer of clock_reset and the
# flops that the constraints name keep their polarity.
set keep_polarity {
  u_clock_reset.*
  u_frame_control.busy* u_frame_control.start_pending* u_frame_control.abort_busy*
  u_frame_control.error_events* u_frame_control.frame_count*
  *u_buffer*launch_* *u_buffer*quiet* unit_params*
}
set inverted_flops {}
set storage_inverted 0

proc flop_list { pattern } {
  set flops {}
  foreach path [select_list $pattern] {
    if { $path ne "" } {
      lappend flops $path
    }
  }
  return $flops
}

proc read_names { file } {
  set names {}
  set stream [open $file r]
  while { [gets $stream line] >= 0 } {
    if { $line ne "" && [string index $line 0] ne "#" } {
      lappend names $line
    }
  }
  close $stream
  return $names
}

proc dfflibmap { args } {
  if { !$::storage_inverted } {
    set ::storage_inverted 1
    set top [glob_pattern $::env(DESIGN_NAME)]
    set objects $::env(OBJECTS_DIR)
    set every_flop [llength [flop_list "$top/t:\$_*DFF*"]]

    # Candidates: positive-edge flops without asynchronous controls, less
    # those that keep their polarity.
    yosys select -set candidates $top/t:\$_DFF_P_
    foreach type {$_DFFE_P?_ $_SDFF_P??_ $_SDFFE_P???_ $_SDFFCE_P???_} {
      yosys select -set candidates @candidates $top/t:$type %u
    }
    foreach pattern $::keep_polarity {
      yosys select -set candidates @candidates $top/c:$pattern %d
    }
    set stream [open $objects/polarity_candidates.txt w]
    foreach path [flop_list @candidates] {
      puts $stream [string range $path [expr { [string first "/" $path] + 1 }] end]
    }
    close $stream

    # Trial mapping with every flop storing its true value.
    yosys design -save before_flop_mapping
    yosys dfflibmap {*}$args
    yosys opt
    yosys setundef -zero
    yosys abc {*}$::abc_args
    yosys opt_clean -purge
    yosys write_verilog -noattr -nohex -nodec $objects/polarity_trial.v
    yosys design -load before_flop_mapping
    puts [exec $::env(PYTHON_EXE) [file join [file dirname $::env(SYNTH_SCRIPT)] synth_polarity.py] \
      $objects/polarity_trial.v $objects/polarity_candidates.txt $objects/polarity_chosen.txt]

    set ::inverted_flops [read_names $objects/polarity_chosen.txt]
    set stream [open $objects/polarity_chosen.sel w]
    foreach name $::inverted_flops {
      puts $stream "$::env(DESIGN_NAME)/$name"
    }
    close $stream
    yosys select -set inverted -read $objects/polarity_chosen.sel
    set selected [llength [flop_list @inverted]]
    if { $selected != [llength $::inverted_flops] } {
      error "inverted storage: $selected of [llength $::inverted_flops] chosen flops found"
    }
    puts "Inverted storage: [llength $::inverted_flops] of $every_flop flops"

    set map $objects/inverted_storage.v
    set stream [open $map w]
    puts $stream {module \$_DFF_P_ (input D, input C, output Q);
  wire stored_d, stored_q;
  \$_NOT_ d_inverter (.A(D), .Y(stored_d));
  \$__DFF_P_INVERTED _TECHMAP_REPLACE_ (.D(stored_d), .C(C), .Q(stored_q));
  \$_NOT_ q_inverter (.A(stored_q), .Y(Q));
endmodule}
    close $stream
    yosys dfflegalize -cell \$_DFF_P_ 01 @inverted
    yosys techmap -map $map @inverted
    set mapped [llength [flop_list "$top/t:\$__DFF_P_INVERTED"]]
    if { $mapped != [llength $::inverted_flops] } {
      error "inverted storage: $mapped of [llength $::inverted_flops] flops mapped"
    }
    yosys chtype -map \$__DFF_P_INVERTED \$_DFF_P_ $top/t:\$__DFF_P_INVERTED
    yosys select -clear
  }
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
