source [file join [file dirname [info script]] .. flow backend_common.tcl]

foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}

load_backend $::env(POWER_DB) spef:$::env(POWER_SPEF)

# ACTIVITY
# Toggle rate per second and duty, from the workload run of the
# bench on the final netlist, for each cell pin and port.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
set missing 0
# Names are INSTANCE.PIN for cell pins and the port name for ports.
proc find_activity_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" && [regexp {^(.*)\.([^.]+)$} $name -> inst port]} {
    set pin [sta::find_pin "$inst/$port"]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin "[string map {[ \\[ ] \\]} $inst]/$port"]
    }
  }
  return $pin
}
foreach name [array names ::so::activity] {
  lassign $::so::activity($name) rate duty
  set pin [find_activity_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    incr missing
    continue
  }
  sta::set_power_pin_activity $pin $rate $duty
  incr annotated
}
puts "POWER activity on $annotated pins, $missing names not found"
if {$missing > 0.01 * ($annotated + $missing)} {
  puts "Error: more than 1% of the activity names were not found"
  exit 1
}

# TABLE
set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage sum
  puts $out "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$sum"
  set total [expr {$total + $sum}]
}
close $out
puts "POWER total [format %.2f [expr {1000.0 * $total}]] mW of cells and macros' Liberty at $corner"
