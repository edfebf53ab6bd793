# ECO route probe on the flow's own gcd example (asap7), routed by the flow.
# Twelve buffers are inserted on routed nets with every other cell locked,
# the changed nets lose their wires, every net gets guides from a global
# route, and the changed nets are routed. With PROBE_MODE=clear the nets that
# kept their wires lose their guides first, as the ECO route of full_3 did.
# The DEFs before and after are written for tests/eco_route/compare.py.
set mode $::env(PROBE_MODE)
set results $::env(PROBE_RESULTS)
set out $::env(PROBE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [glob $platform/lib/NLDM/*RVT_FF_nldm*.lib*] {
  read_liberty $file
}
read_db $results/5_2_route.odb
read_sdc $results/4_cts.sdc
set block [ord::get_db_block]
write_def $out/before_$mode.def

set old_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_insts $inst
    $inst setPlacementStatus LOCKED
  }
}
set changed {}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  set first {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$first eq ""} {
        set first $iterm
      }
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [lrange $loads 0 0] \
    -buffer_name probe_buf_$count -net_name probe_net_$count
  lappend changed $net [$first getNet]
  incr count
  if {$count >= 12} {
    break
  }
}
detailed_placement
foreach inst $old_insts {
  $inst setPlacementStatus PLACED
}
set names {}
foreach net $changed {
  lappend names [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route
if {$mode eq "clear"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}
set start [clock seconds]
detailed_route -droute_end_iter 20 -output_drc $out/drc_$mode.rpt -verbose 1
puts "PROBE $mode: detailed route [expr {[clock seconds] - $start}] s"
write_def $out/after_$mode.def
set file [open $out/changed_$mode.txt w]
puts $file [join $names \n]
close $file
