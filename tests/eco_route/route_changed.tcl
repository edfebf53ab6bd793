set env(FLOW_BUILD) $env(ECO_OUT)
source [file join [file dirname [info script]] .. .. flow backend_common.tcl]

set stage 11_3_eco_shift
if {[info exists env(ECO_STAGE)]} {
  set stage $env(ECO_STAGE)
}
set end_iter 3
if {[info exists env(ECO_END_ITER)]} {
  set end_iter $env(ECO_END_ITER)
}
# load_backend reads from flow_dir, which points at the copied databases
# while loading and at the output folder afterwards.
set flow_dir $env(ECO_DB)
load_backend $stage none
set flow_dir $env(ECO_OUT)
set block [ord::get_db_block]

# STRIPPED PINS
# Nets of the pins listed in ECO_STRIP, one a line
set stripped 0
if {[info exists env(ECO_STRIP)] && $env(ECO_STRIP) ne ""} {
  set in [open $env(ECO_STRIP)]
  while {[gets $in pin] >= 0} {
    set pin [string trim $pin]
    if {$pin eq ""} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {"\\" ""} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pin $pin is not in $stage"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "STRIP [$net getName] (pin $pin)"
      incr stripped
    }
  }
  close $in
}

# WIRE ENDS ON WORKER EDGES
# With ECO_STRIP_EDGES set, every kept net loses its wires when one of its
# wire points lies on one of its pins and on an edge of the router's
# workers in the first three passes (gcell lines 0, 2 and 5 of every 7).
proc edge_lines {lines} {
  set chosen {}
  set index 0
  foreach line $lines {
    if {[expr {$index % 7}] in {0 2 5}} {
      dict set chosen $line 1
    }
    incr index
  }
  return $chosen
}

proc wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint_ext] 0 1]
    }
  }
  return $points
}

if {[info exists env(ECO_STRIP_EDGES)] && $env(ECO_STRIP_EDGES)} {
  set gcells [$block getGCellGrid]
  set lines_x [edge_lines [$gcells getGridX]]
  set lines_y [edge_lines [$gcells getGridY]]
  set edge_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set found ""
    foreach point [lsort -unique [wire_points [$net getWire]]] {
      lassign $point x y
      if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} {
        continue
      }
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [dbu $x] [dbu $y]"
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      puts "EDGE [$net getName] (pin $found)"
      odb::dbWire_destroy [$net getWire]
      incr edge_nets
      incr stripped
    }
  }
  puts "EDGE $edge_nets nets with a wire point on a pin and a worker edge"
}
if {[info exists env(ECO_COUNT_ONLY)]} {
  exit
}

# ROUTE
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 10
set kept 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr kept
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr routed
  }
}
puts "ROUTE $stage: $routed nets to route ($stripped stripped), $kept nets keep their wires and guides"

# Worker dump (ECO_DUMP_BOX x1 y1 x2 y2 in dbu, ECO_DUMP_ITER)
if {[info exists env(ECO_DUMP_BOX)]} {
  file mkdir $flow_dir/dump
  detailed_route_debug -dr -dump_dr -dump_dir $flow_dir/dump -iter $env(ECO_DUMP_ITER) -box $env(ECO_DUMP_BOX)
}
set start [clock seconds]
detailed_route \
  -output_drc $flow_dir/route_drc.rpt \
  -droute_end_iter $end_iter \
  -drc_report_iter_step 1 \
  -verbose 1
puts "ROUTE $stage: detailed route ended after [expr {[clock seconds] - $start}] s"
