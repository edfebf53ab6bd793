source [file join [file dirname [info script]] common.tcl]

# CORNERS
# One corner is loaded per session. With two, OpenSTA gives a divided clock
# the slow latency up to its divider at the fast corner as well, which
# mixes the corners on every clk_mem to clk_d2 and clk_d4 path.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}

proc read_corner_libraries {corner} {
  global platform_dir vt_tags macro_masters
  source $platform_dir/liberty_suppressions.tcl
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  # The macros have a typical view only, which stands for every corner.
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# STAGE DATABASES
# Parasitics come before the constraints, because the port budgets in the
# SDC take the mean clock arrival of the registers once the tree is built.
proc load_backend {name parasitics {sdc ""}} {
  global flow_dir sdc_file corner
  if {$sdc eq ""} {
    set sdc $sdc_file
  }
  read_corner_libraries $corner
  read_db $flow_dir/$name.odb
  set_parasitic_rc
  # The tree step's clock wire model, measured on full_1's routed clock nets
  set_wire_rc -clock -resistance 0.0193 -capacitance 0.126
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  switch -glob $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    spef:* { read_spef [string range $parasitics 5 end] }
    extract {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc db_inst {name} {
  return [[ord::get_db_block] findInst $name]
}

proc sta_name {object} {
  return [get_full_name $object]
}

# CLOCK TREE OBJECTS
# The roots are the three scan clock muxes, found as the AO22 cells of the
# clock_mux instances, and the divider flops are the registers behind the
# clk_d2 and clk_d4 muxes.
proc clock_mux {domain} {
  set cells [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_${domain}_mux*]
  if {[llength $cells] != 1} {
    error "no single clock mux for $domain"
  }
  return [db_inst [sta_name $cells]]
}

proc root_net {domain} {
  return [[[clock_mux $domain] findITerm Y] getNet]
}

proc divider_flop {domain} {
  set net [[[clock_mux $domain] findITerm A1] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no divider flop drives the $domain mux"
}

# Buffers and inverters of a tree below a net, clock gates left out.
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] &&
        [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found $inst
      lappend found {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# A leaf buffer drives at least one register clock pin. A buffer that
# drives only clock gates sits a gate and its subtree ahead of the
# registers, so it is no leaf: an SRAM hung from one was clocked 110 ps
# before the registers around it.
proc leaf_buffers {net} {
  set leaves {}
  foreach inst [tree_buffers $net] {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ![string match ICG* [$master getName]] &&
          ([$master isSequential] || [$master isBlock])} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc nearest {insts x y} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# CLOCK TREE FIGURES
# Latencies are those of the sign-off script: each register clock pin at
# its active edge, midway between early and late, macros included. The
# divider flops belong to the divided trees and are left out of clk_mem,
# as are the lockup latches on their branch.
proc clock_sinks {} {
  set skip {}
  foreach domain {clk_d2 clk_d4} {
    set flop [divider_flop $domain]
    lappend skip [$flop getName]
    set branch [[$flop findITerm CLK] getNet]
    if {$branch ne "NULL"} {
      foreach iterm [$branch getITerms] {
        if {[string match scan_lockup_* [[$iterm getInst] getName]]} {
          lappend skip [[$iterm getInst] getName]
        }
      }
    }
  }
  set sinks {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      if {[get_name [$pin instance]] in $skip} {
        continue
      }
      dict lappend sinks $clock [list [get_full_name $pin] [expr {1e12 * [lindex [dict values $corners] 0]}]]
    }
  }
  return $sinks
}

proc clock_figures {sinks clock} {
  set times {}
  foreach sink [dict get $sinks $clock] {
    lappend times [lindex $sink 1]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set clock_targets {clk_mem 350 clk_d2 420 clk_d4 420}
set clock_window 40
# The routed insertion delay exceeds the tree step's placement estimate. In
# full_3 (runs/full_3.rst) the middle of the earliest and latest clk_mem sink
# lay 15.9 ps later once routed (346.4 ps estimated, 362.3 ps routed), so the
# padding aims that much below the target. The divided trees showed no steady
# offset (clk_d2 +25 ps at the mean, clk_d4 +4) and keep their targets.
set clock_routed_offset {clk_mem 16 clk_d2 0 clk_d4 0}

proc write_clock_report {file} {
  global clock_targets clock_window corner
  set sinks [clock_sinks]
  set out [open $file w]
  puts $out "Clock tree at $corner, insertion delay from the clk_mem pin in ps"
  puts $out ""
  puts $out [format "%-8s %6s %8s %8s %8s %8s %8s %12s %8s" domain sinks min mean max skew target window outside]
  foreach {clock target} $clock_targets {
    lassign [clock_figures $sinks $clock] count low mean high
    set outside 0
    foreach sink [dict get $sinks $clock] {
      if {abs([lindex $sink 1] - $target) > $clock_window} {
        incr outside
      }
    }
    puts $out [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8d %5d-%-6d %8d" $clock $count $low $mean $high \
      [expr {$high - $low}] $target [expr {$target - $clock_window}] [expr {$target + $clock_window}] $outside]
    puts "CLOCK $corner $clock sinks $count min [format %.1f $low] mean [format %.1f $mean] max [format %.1f $high] skew [format %.1f [expr {$high - $low}]] outside $outside"
  }
  puts $out ""
  puts $out "Windows apply at SS. The divider flops and their lockup latches are left out of clk_mem."
  puts $out ""

  # Divider flops and phase output
  foreach domain {clk_d2 clk_d4} {
    set flop [divider_flop $domain]
    set pin [get_pins [$flop getName]/CLK]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts $out [format "divider %-40s clock pin %6.1f ps" [$flop getName] [expr {1e12 * [lindex [dict values [dict get $arrival clk_mem]] 0]}]]
  }
  foreach port [get_ports div_phase*] {
    set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
    puts $out [format "phase output %-12s %6.1f ps at the port, slack %6.1f ps" [get_full_name $port] \
      [expr {1e12 * [$path_end data_arrival_time]}] [expr {1e12 * [$path_end slack]}]]
  }
  puts $out ""

  # Extremes
  foreach {clock target} $clock_targets {
    set sorted [lsort -real -index 1 [dict get $sinks $clock]]
    puts $out "$clock earliest"
    foreach sink [lrange $sorted 0 4] {
      puts $out [format "  %8.1f %s" [lindex $sink 1] [lindex $sink 0]]
    }
    puts $out "$clock latest"
    foreach sink [lrange $sorted end-4 end] {
      puts $out [format "  %8.1f %s" [lindex $sink 1] [lindex $sink 0]]
    }
  }
  close $out
}

# TIMING FIGURES
proc clock_slack {clock side} {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set path [lindex [find_timing_paths -path_delay $side -to [get_clocks $clock]] 0]
    set worst [expr {$path eq "" ? "none" : [get_property $path slack]}]
  }
  return [list $worst $total [llength $paths]]
}

proc report_slacks {stage} {
  global corner
  set lines {}
  foreach clock {clk_mem clk_d2 clk_d4} {
    foreach {side label} {max setup min hold} {
      lassign [clock_slack $clock $side] worst total count
      set worst [expr {$worst eq "none" ? $worst : [format %.1f $worst]}]
      set line "$stage $corner $clock $label wns $worst tns [format %.1f $total] ps, $count failing endpoints"
      puts "TIMING $line"
      lappend lines $line
    }
  }
  return $lines
}

# LAYOUT PICTURES
# OpenROAD's save_image needs a display here, so pictures come from
# KLayout. The technology file names its LEFs relative to the folder of the
# DEF or GDS, as the flow's GDS merge expects.
proc klayout_tech {} {
  global platform_dir flow_dir macro_masters vt_tags
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach tag $vt_tags {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    lappend lefs $platform_dir/lef/$macro.lef
  }
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output $flow_dir/klayout.lyt \
    --lef-files {*}$lefs \
    --reference-dir $flow_dir
  return $flow_dir/klayout.lyt
}

# Only the layers listed are shown. Boxes in the marker file (x1 y1 x2 y2
# in um, one a line) are drawn in red.
proc layout_picture {layout png layers {markers ""}} {
  global platform_dir flow_dir
  set script $flow_dir/reports/picture.py
  set out [open $script w]
  puts $out {import pya
tech = pya.Technology()
tech.load(tech_file)
view = pya.LayoutView()
view.load_layout(layout_file, tech.load_layout_options, "", True)
view.load_layer_props(layer_file)
view.add_missing_layers()
shown = layers.split()
for node in view.each_layer():
    node.visible = "%d/%d" % (node.source_layer, node.source_datatype) in shown
view.max_hier()
if marker_file:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    index = layout.layer(999, 0)
    for line in open(marker_file):
        x1, y1, x2, y2 = (float(v) for v in line.split())
        top.shapes(index).insert(pya.DBox(x1, y1, x2, y2))
    node = pya.LayerPropertiesNode()
    node.source = "999/0@1"
    node.fill_color = 0xff0000
    node.frame_color = 0xff0000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png_file, 1500, 1000)
}
  close $out
  exec klayout -zz -rd tech_file=[klayout_tech] -rd layout_file=$layout \
    -rd layer_file=$platform_dir/KLayout/asap7.lyp -rd marker_file=$markers -rd layers=$layers \
    -rd png_file=$png -r $script
}
