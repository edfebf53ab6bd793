source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {IR_DB IR_POWER IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set limit_pct 2.0
set supply 0.63
set limits_file $project_dir/signoff/cumbia_ofmt.limits.toml
file mkdir $::env(IR_OUT)

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# The tech LEF has none. Sheet resistance is the platform's extraction value
# per um times the layer's minimum width, via resistance is per cut.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {1000.0 * $kohm * [dbu [$layer getWidth]]}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {1000.0 * $kohm}]
  }
}
close $rc_file

# MACRO ADDITIONS
set macro_extra [dict create]
set section ""
set toml [open $limits_file]
foreach line [split [read $toml] \n] {
  if {[regexp {^\[(.*)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^(\w+)\s*=\s*([0-9.]+)} $line -> master mw]} {
    dict set macro_extra $master $mw
  }
}
close $toml
if {[dict size $macro_extra] == 0} {
  puts "Error: no power.macro_mw in $limits_file"
  exit 1
}

# INSTANCE POWER
# The table is the sign-off power check of a routed run. Cells that came
# after placement (clock trees, hold buffers) are missing here, so their
# power is spread over the placed standard cells in proportion to their own.
set watts [dict create]
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
}
close $table

set table_std 0.0
set matched_std 0.0
set macro_total 0.0
set cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set power [lindex [dict get $watts $name] 1]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    # A macro without an entry gets no addition, as in sign-off's power check.
    if {[dict exists $macro_extra $master]} {
      set power [expr {$power + 1e-3 * [dict get $macro_extra $master]}]
    }
    set macro_total [expr {$macro_total + $power}]
    psm::set_inst_power $inst [sta::cmd_scene] $power
  } else {
    set matched_std [expr {$matched_std + $power}]
    lappend cells $inst $power
  }
}
dict for {name entry} $watts {
  if {![string match fake* [lindex $entry 0]]} {
    set table_std [expr {$table_std + [lindex $entry 1]}]
  }
}
set scale [expr {$table_std / $matched_std}]
foreach {inst power} $cells {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$power * $scale}]
}
puts [format "IR power: standard cells %.1f mW (%.1f mW on placed cells, scaled by %.3f), macros %.1f mW" \
  [expr {1000 * $table_std}] [expr {1000 * $matched_std}] $scale [expr {1000 * $macro_total}]]

# ANALYSIS
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}

set failed 0
foreach net {VDD VSS} {
  set voltage_file $::env(IR_OUT)/$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    puts "Error: no voltage map for $net"
    exit 1
  }
  set worst 0.0
  set where ""
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where $fields
    }
  }
  close $csv
  set pct [expr {100.0 * $worst / $supply}]
  set verdict PASS
  if {$pct > $limit_pct} {
    set verdict FAIL
    set failed 1
  }
  puts [format "IR %s %s %.2f mV %.2f%% (limit %.1f%%) at x = %.1f um, y = %.1f um, %s" $verdict $net \
    [expr {1000 * $worst}] $pct $limit_pct [lindex $where 3] [lindex $where 4] [lindex $where 0]]
}
exit $failed
