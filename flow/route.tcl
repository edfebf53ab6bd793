source [file join [file dirname [info script]] backend_common.tcl]

set step global
if {[info exists ::env(ROUTE_STEP)]} {
  set step $::env(ROUTE_STEP)
}
set report $flow_dir/reports

# GLOBAL ROUTE
# Same layer adjustment as placement, which routed the bank row at about a
# third of the M6 tracks over a bank.
if {$step eq "global"} {
  load_backend 8_cts placement
  set_global_routing_layer_adjustment M2-M7 0.25
  pin_access

  # Each round of overflow repair took one to three minutes here, so the
  # rounds are capped. A route that still overflows writes its congestion
  # map and stops the flow.
  set routed [expr {![catch {
    global_route \
      -congestion_iterations 10 \
      -congestion_report_file $report/9_groute_congestion.rpt \
      -verbose
  } message]}]
  if {$routed} {
    estimate_parasitics -global_routing
    set out [open $report/9_groute_timing_$corner.txt w]
    foreach line [report_slacks groute] {
      puts $out $line
    }
    close $out
    save_stage 9_groute
  }
  write_def $flow_dir/9_groute.def

  # Congestion map
  # Each overflowing gcell of the router's report is drawn over the layout.
  set markers [open $report/9_groute_congestion.boxes w]
  set count 0
  if {[file exists $report/9_groute_congestion.rpt]} {
    set in [open $report/9_groute_congestion.rpt]
    while {[gets $in line] >= 0} {
      if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
        puts $markers "$x1 $y1 $x2 $y2"
        incr count
      }
    }
    close $in
  }
  close $markers
  puts "ROUTE congestion markers $count"
  layout_picture $flow_dir/9_groute.def $report/9_groute_congestion.png {70/0} $report/9_groute_congestion.boxes
  if {!$routed} {
    puts "Error: global route overflows: $message"
    exit 1
  }
  exit
}

# DETAILED ROUTE
# ASAP7 has no antenna rules in its technology LEF, so check_antennas has
# nothing to find and no diode is inserted. It runs to show that.
if {$step eq "detail"} {
  load_backend 9_groute global_routing
  detailed_route \
    -output_drc $report/10_route_drc.rpt \
    -output_maze $flow_dir/10_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
  save_stage 10_1_wires
  check_antennas -report_file $report/10_route_antennas.rpt

  # Fill
  # Every gap in the rows gets a filler, so the n-wells run through to the
  # taps. Decap is left out because it would be placed after the wires. The
  # filler placer matches each gap's threshold-voltage layer, so both
  # flavours are offered.
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
  save_stage 10_route
  exit
}

puts "Error: unknown ROUTE_STEP $step"
exit 1
