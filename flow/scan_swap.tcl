source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SWAP
# SDFH keeps the QN output of DFFHQN, so the functional logic is unchanged.
# The shift path goes SI to QN and inverts at every flop. SI stays open
# until the chains are stitched after global placement.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDFH|ICG|DLL|DHL)} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

if {[llength $others] > 0} {
  puts "Error: [llength $others] flops have no scan twin: [lrange $others 0 4]"
  exit 1
}
puts "SCAN swapped $swapped DFFHQN flops to SDFH"

global_connect
save_stage 4_scan_swap
