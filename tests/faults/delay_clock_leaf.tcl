# Deliberate test bug: eight BUFx2 are put in series at the input of the leaf buffer with the
# most registers, as a tree step that left a delay chain on the wrong net would. Its registers
# come well over the 80 ps width of a window later than the rest of their clock at SS.
set database $::env(FAULT_DB)
set length 8
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# LEAF BUFFER
set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > $most} {
    set leaf $inst
    set most $registers
  }
}
if {$leaf eq ""} {
  puts "Error: no buffer drives a register clock pin in $database"
  exit 1
}

# DELAY CHAIN
set master [$db findMaster BUFx2_ASAP7_75t_L]
lassign [$leaf getLocation] x y
set net [[$leaf findITerm A] getNet]
[$leaf findITerm A] disconnect
for {set index 1} {$index <= $length} {incr index} {
  set buffer [odb::dbInst_create $block $master fault_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
[$leaf findITerm A] connect $net
puts "FAULT $length buffers before leaf buffer [$leaf getName] of $most registers"

write_db $database.tmp
file rename -force $database.tmp $database
