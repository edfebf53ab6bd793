# Deliberate test bug: the scan input of one chain flop is left open, as an ECO that
# rewired the flop without its scan link would leave it.
set database $::env(FAULT_DB)
read_db $database
set block [ord::get_db_block]

# FIRST LINKED FLOP
set cut ""
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    set cut $inst
    break
  }
}
if {$cut eq ""} {
  puts "Error: no scan flop with a connected SI in $database"
  exit 1
}

set net [[$cut findITerm SI] getNet]
[$cut findITerm SI] disconnect
puts "FAULT [$cut getName]/SI taken off [$net getName]"

write_db $database.tmp
file rename -force $database.tmp $database
