source [file join [file dirname [info script]] .. flow backend_common.tcl]

set database [file normalize $::env(RISK_DB)]
set corner [string toupper $corner]
set out_dir $project_dir/build/checks/risk_report
if {[info exists ::env(RISK_OUT)]} {
  set out_dir [file normalize $::env(RISK_OUT)]
}
file mkdir $out_dir
set report_file $out_dir/risks_$corner.txt
file delete $report_file

set problems 0

proc note {line} {
  global report_file
  puts $line
  set out [open $report_file a]
  puts $out $line
  close $out
}

proc risk {name key value} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  note "RISK $name $key $value"
}

proc not_found {reason} {
  global problems
  note "Error: $reason"
  incr problems
}

# DATABASE AND PARASITICS
if {$corner ni {SS FF}} {
  puts "Error: unknown corner $corner"
  exit 1
}
if {![file exists $database]} {
  puts "Error: no database $database"
  exit 1
}
set flow_dir [file dirname $database]
set spef ""
if {[info exists ::env(RISK_SPEF)]} {
  set spef $::env(RISK_SPEF)
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "Error: no SPEF $spef"
    exit 1
  }
  set parasitics "SPEF [file normalize $spef]"
  load_backend [file rootname [file tail $database]] spef:[file normalize $spef]
} else {
  set parasitics "placement estimate"
  load_backend [file rootname [file tail $database]] placement
}
note "Known risks at $corner, func mode"
note "Database    $database"
note "Parasitics  $parasitics"
note "Constraints $sdc_file"
note "Slacks and slews are in ps with the OCV derates of the constraints."
note ""

# CELL GROUPS
# Names are matched with their escapes removed, so a pattern reads like the
# RTL hierarchy (g_lane[3].u_decode_lane...).
set plain_names {}
foreach cell [get_cells *] {
  lappend plain_names [string map {\\ {}} [get_full_name $cell]] $cell
}

proc cells_matching {label pattern} {
  global plain_names
  set found {}
  foreach {name cell} $plain_names {
    if {[regexp $pattern $name]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    not_found "$label: no cell matches $pattern"
  }
  return $found
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  }
  return $pins
}

# Worst path of a group, written out with its slack line. The paths come
# by path group, so they are sorted again. Scan shift paths into SI pins and
# lockup latches are timed in func mode as well, and are left out.
proc worst_path {name key side arguments} {
  global report_file
  set path ""
  set candidates {}
  foreach candidate [find_timing_paths -path_delay $side {*}$arguments -group_path_count 200 -endpoint_path_count 1] {
    set end [get_property $candidate endpoint]
    if {[get_property $end lib_pin_name] ne "SI" &&
        ![string match scan_lockup_* [get_full_name [get_cells -of_objects $end]]]} {
      lappend candidates [list [get_property $candidate slack] $candidate]
    }
  }
  if {[llength $candidates] > 0} {
    set path [lindex [lsort -real -index 0 $candidates] 0 1]
  }
  if {$path eq ""} {
    not_found "$name: no constrained $side path outside the scan chains"
    return ""
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  risk $name $key [get_property $path slack]
  note "RISK $name ${key}_from [get_full_name $start]"
  note "RISK $name ${key}_to [get_full_name $end]"
  report_checks -path_delay $side -from $start -to $end -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report_file
  return $path
}

proc lane_count {cells} {
  set lanes {}
  foreach cell $cells {
    if {[regexp {^g_lane\\?\[([0-9]+)} [get_full_name $cell] -> lane]} {
      lappend lanes $lane
    }
  }
  return [llength [lsort -unique $lanes]]
}

# ROW BUFFER READ TOWARD CLK_D2
# The launch registers of the row buffer are the only clk_mem startpoints of
# that crossing that carry read data, as in the hold multicycle of the SDC.
set launch [cells_matching row_buffer_read {^u_back_end\.u_buffer\.launch_(data|valid)\[?}]
note ""
note "Row buffer read, launch registers u_back_end.u_buffer.launch_* on clk_mem to clk_d2"
if {[llength $launch] > 0} {
  risk row_buffer_read launch_registers [llength $launch]
  set crossing [list -from $launch -to [get_clocks clk_d2]]
  if {$corner eq "SS"} {
    worst_path row_buffer_read setup_ss_ps max $crossing
    set endpoints [find_timing_paths -path_delay max {*}$crossing -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $endpoints] == 0} {
      not_found "row_buffer_read: no endpoint on clk_d2"
    } else {
      risk row_buffer_read endpoints [llength $endpoints]
    }
  } else {
    worst_path row_buffer_read hold_ff_ps min $crossing

    # Hold buffers
    # repair_timing names its hold buffers hold<N>, in the tree step and in
    # every ECO round. Each buffer is counted once however many of the worst
    # hold paths pass it, and buffers of other names are counted apart.
    set hold_paths [find_timing_paths -path_delay min {*}$crossing -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $hold_paths] == 0} {
      not_found "row_buffer_read: no hold path for the buffer count"
    } else {
      set hold_buffers [dict create]
      set other_buffers [dict create]
      foreach path $hold_paths {
        foreach point [get_property $path points] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {$cell eq ""} {
            continue
          }
          set cell_name [get_full_name $cell]
          if {[regexp {^hold[0-9]+$} $cell_name]} {
            dict set hold_buffers $cell_name 1
          } elseif {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            dict set other_buffers $cell_name 1
          }
        }
      }
      risk row_buffer_read hold_paths_counted [llength $hold_paths]
      risk row_buffer_read hold_buffers [dict size $hold_buffers]
      risk row_buffer_read other_buffers [dict size $other_buffers]
      note "Buffers were counted on the worst hold path at FF of each of [llength $hold_paths] endpoints of the crossing"
      note "(at most 1000), scan chain paths included. An instance named hold<N> is a hold buffer of repair_timing,"
      note "counted once however many paths pass it. Other buffers on those paths are counted apart."
    }
  }
}

# CROSSBAR
# Paths into the crossbar registers carry the lane words and the grants
# across the selection, and paths out of them reach the banks.
if {$corner eq "SS"} {
  set crossbar [cells_matching crossbar {^u_back_end\.u_crossbar\.}]
  set bank_macros [cells_matching crossbar {^u_back_end\.u_buffer\.g_bank\[[0-9]+\]\.u_bank\.u_macro$}]
  note ""
  note "Crossbar u_back_end.u_crossbar, lanes to 4 banks"
  if {[llength $crossbar] > 0 && [llength $bank_macros] > 0} {
    risk crossbar registers [llength $crossbar]
    risk crossbar banks [llength $bank_macros]
    worst_path crossbar setup_ss_ps max [list -to [data_pins $crossbar]]
    worst_path crossbar setup_to_banks_ss_ps max [list -from $crossbar -to $bank_macros]
  }
}

# Bank area congestion
# Global route keeps each gcell's capacity and usage per layer in the
# database. Its usage counts the tracks that blockages and the layer
# adjustment take as used, so it reads higher than the router's own table,
# and the whole die is given beside the bank area for that reason. The area
# is the box of the four row buffer banks with a 10 um margin. The router's
# overflow report lists overflowing gcells only, and is written only when
# the route overflows.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_back_end\.u_buffer\.g_bank.*u_macro$} [string map {\\ {}} [$inst getName]]]} {
      lappend banks $inst
    }
  }
  set grid [$block getGCellGrid]
  if {[llength $banks] != 4} {
    not_found "crossbar congestion: [llength $banks] row buffer banks found, 4 expected"
  } elseif {$grid eq "NULL" || [llength [$grid getGridX]] == 0} {
    not_found "crossbar congestion: the database has no global route gcell grid, so the bank area usage cannot be read"
  } else {
    set margin [um 10]
    set x_low [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]]
    set y_low [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
    set x_high [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]
    set y_high [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]]
    set x_low [expr {$x_low - $margin}]
    set y_low [expr {$y_low - $margin}]
    set x_high [expr {$x_high + $margin}]
    set y_high [expr {$y_high + $margin}]
    set columns {}
    for {set column [$grid getXIdx $x_low]} {$column <= [$grid getXIdx $x_high]} {incr column} {
      lappend columns $column
    }
    set rows {}
    for {set row [$grid getYIdx $y_low]} {$row <= [$grid getYIdx $y_high]} {incr row} {
      lappend rows $row
    }
    note "Bank area [dbu $x_low] [dbu $y_low] to [dbu $x_high] [dbu $y_high] um, [llength $columns] x [llength $rows] gcells"
    set die_columns [llength [$grid getGridX]]
    set die_rows [llength [$grid getGridY]]
    note "Usage in the bank area and over the whole die, from the gcell grid of global route"
    note [format "%-6s %10s %10s %8s %10s %9s %9s %8s" layer capacity usage usage% worst_cell% overflowed overflow die%]
    set worst ""
    set read_capacity 0
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set capacity 0
      set usage 0
      set peak 0.0
      set overflowed 0
      set overflow 0
      foreach column $columns {
        foreach row $rows {
          set cell_capacity [$grid getCapacity $layer $column $row]
          set cell_usage [$grid getUsage $layer $column $row]
          set capacity [expr {$capacity + $cell_capacity}]
          set usage [expr {$usage + $cell_usage}]
          if {$cell_usage > $cell_capacity} {
            incr overflowed
            set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
          }
          if {$cell_capacity > 0} {
            set peak [expr {max($peak, 100.0 * $cell_usage / $cell_capacity)}]
          }
        }
      }
      if {$capacity == 0 && $usage == 0} {
        continue
      }
      set die_capacity 0
      set die_usage 0
      for {set column 0} {$column < $die_columns} {incr column} {
        for {set row 0} {$row < $die_rows} {incr row} {
          set die_capacity [expr {$die_capacity + [$grid getCapacity $layer $column $row]}]
          set die_usage [expr {$die_usage + [$grid getUsage $layer $column $row]}]
        }
      }
      set read_capacity [expr {$read_capacity + $capacity}]
      set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
      set die_percent [expr {$die_capacity > 0 ? 100.0 * $die_usage / $die_capacity : 0.0}]
      note [format "%-6s %10.0f %10.0f %8.1f %10.1f %9d %9.0f %8.1f" [$layer getName] $capacity $usage $percent $peak \
        $overflowed $overflow $die_percent]
      if {$worst eq "" || $overflow > [lindex $worst 2] ||
          ($overflow == [lindex $worst 2] && $percent > [lindex $worst 1])} {
        set worst [list [$layer getName] $percent $overflow $peak]
      }
    }
    if {$read_capacity == 0} {
      not_found "crossbar congestion: the gcell grid holds no capacity in the bank area"
    } else {
      lassign $worst layer_name percent overflow peak
      risk crossbar congestion_worst_layer $layer_name
      risk crossbar congestion_usage_pct $percent
      risk crossbar congestion_worst_gcell_pct $peak
      risk crossbar congestion_overflow $overflow
    }

    # Overflow report of the router
    set overflow_reports {12_touch_congestion.rpt 11_eco_congestion.rpt 9_groute_congestion.rpt}
    if {[string match 9_groute* [file tail $database]]} {
      set overflow_reports {9_groute_congestion.rpt}
    }
    set overflow_report ""
    foreach name $overflow_reports {
      set file $flow_dir/reports/$name
      if {![file exists $file]} {
        continue
      }
      set inside 0
      set total 0
      set in [open $file]
      while {[gets $in line] >= 0} {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
          incr total
          if {[um $x2] > $x_low && [um $x1] < $x_high && [um $y2] > $y_low && [um $y1] < $y_high} {
            incr inside
          }
        }
      }
      close $in
      note "Router overflow report $file: $inside of $total gcells in the bank area"
      set overflow_report $file
      break
    }
    if {$overflow_report eq ""} {
      note "No overflow report of global route ([join $overflow_reports {, }]) in $flow_dir/reports."
    }
  }
}

# CONFIGURATION REGISTERS
# The configuration registers on clk_d4 are copied into the shadow of
# frame_control on clk_mem, and unit_params takes the shadow and drives
# every lane and the back end.
set configuration_groups {
  cfg_registers {^u_cfg_decoder\.(frame_width|frame_height|in_10bit|out_10bit|arcache|arprot|alpha|hdr_base_low|hdr_base_high|pay_base_low|pay_base_high|crop_left|crop_right|crop_top|crop_bottom)(\[|\$|_inverted\$)}
  shadow {^u_frame_control\.params(\[|\$|_inverted\$)}
  unit_params {^unit_params(\[|\$|_inverted\$)}
}

# Slew on the nets of a register, through the buffers and inverters that
# repair inserted on them.
proc load_slews {driver} {
  set found {}
  foreach net [get_nets -quiet -of_objects $driver] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend found [list [get_property $load slew_max] [get_full_name $load]]
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend found {*}[load_slews $output]
        }
      }
    }
  }
  return $found
}

if {$corner eq "SS"} {
  dict for {group pattern} $configuration_groups {
    set registers [cells_matching $group $pattern]
    note ""
    note "Configuration registers $group, pattern $pattern"
    if {[llength $registers] == 0} {
      continue
    }
    risk $group registers [llength $registers]
    worst_path $group setup_ss_ps max [list -from $registers]

    set worst_slew ""
    foreach output [get_pins -of_objects $registers -filter "direction == output"] {
      foreach item [load_slews $output] {
        if {[string is double -strict [lindex $item 0]] &&
            ($worst_slew eq "" || [lindex $item 0] > [lindex $worst_slew 0])} {
          set worst_slew $item
        }
      }
    }
    if {$worst_slew eq ""} {
      not_found "$group: no slew on the nets of its registers"
    } else {
      risk $group max_transition_ss_ps [lindex $worst_slew 0]
      note "RISK $group max_transition_pin [lindex $worst_slew 1]"
    }
  }
}

# LANE LOOPS
# The add and clamp ends in the first sample of the luma line and of the
# two chroma stores, and the bit reader loop runs from the offset register
# back to itself.
if {$corner eq "SS"} {
  set samples [cells_matching add_and_clamp {^g_lane\[[0-9]+\]\.u_decode_lane\.u_recon_lane\.(luma_line|cb_store|cr_store)\[0\]\[}]
  note ""
  note "Add and clamp, paths into luma_line\[0\], cb_store\[0\] and cr_store\[0\] of every lane"
  if {[llength $samples] > 0} {
    risk add_and_clamp registers [llength $samples]
    risk add_and_clamp lanes [lane_count $samples]
    worst_path add_and_clamp setup_ss_ps max [list -to [data_pins $samples]]
  }

  set offset [cells_matching bit_reader_loop {^g_lane\[[0-9]+\]\.u_decode_lane\.u_residual_decoder\.offset\[}]
  note ""
  note "Bit reader loop, offset register to offset register of every lane"
  if {[llength $offset] > 0} {
    risk bit_reader_loop registers [llength $offset]
    risk bit_reader_loop lanes [lane_count $offset]
    worst_path bit_reader_loop setup_ss_ps max [list -from $offset -to [data_pins $offset]]
  }
}

note ""
if {$problems > 0} {
  note "Error: $problems figures at $corner not found, see $report_file"
  exit 1
}
note "RISK PASS at $corner: $report_file"
