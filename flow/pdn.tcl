source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
set block [ord::get_db_block]

# POWER ESTIMATE
# Macro power is the figure of the specification's IR-drop target, in place
# of the typical-only Liberty. Standard cells come from report_power at SS
# with ideal clocks and no wires, so the figure is doubled for the clock tree
# and wiring.
set macro_mw [dict create fakeram_256x128 4.0 fakeram_256x64 2.5 fakeram7_64x256 2.5 fakeregfile_64x64 1.5]
set wire_factor 2.0
set supply 0.63
set drop_share 0.02

set power [sta::design_power [sta::cmd_scene]]
set std_mw [expr {1000.0 * ([lindex $power 7] + [lindex $power 11] + [lindex $power 15]) * $wire_factor}]

set macros_mw 0.0
set macro_area 0.0
set macro_density 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set mw [dict get $macro_mw [$master getName]]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  set macros_mw [expr {$macros_mw + $mw}]
  set macro_area [expr {$macro_area + $area}]
  set macro_density [expr {max($macro_density, $mw / $area)}]
}
set core [$block getCoreArea]
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
set cell_region [expr {$core_area - $macro_area}]

# Standard cells sit at about twice the average density where logic clusters.
set peak_factor 2.0
set cell_current [expr {$peak_factor * $std_mw / $supply / $cell_region}]
set mesh_current [expr {max($cell_current, $macro_density / $supply)}]
set budget [expr {1000.0 * $drop_share * $supply}]

puts "PDN power: macros [format %.1f $macros_mw] mW, standard cells [format %.1f $std_mw] mW (x$wire_factor for tree and wires)"
puts "PDN current density: cells [format %.2f [expr {1000.0 * $cell_current}]] uA/um2 at peak, densest macro [format %.2f [expr {1000.0 * $macro_density / $supply}]] uA/um2"
puts "PDN drop budget per rail: $drop_share x $supply V = [format %.1f $budget] mV"

# PITCH ARITHMETIC
# Each level is a set of parallel lines fed at both ends by the level above,
# with a uniform load, so the drop at mid-span is I' R' P^2 / 8. I' is the
# current a line collects per um, R' its resistance per um, P the pitch of
# the level above. Sheet resistances follow the platform's extraction values.
proc max_pitch {share line_current resistance} {
  global budget
  return [expr {sqrt(8.0 * $share * $budget / 1000.0 / ($line_current * $resistance))}]
}

proc on_grid {pitch limit} {
  return [expr {0.54 * floor(min($pitch, $limit) / 0.54)}]
}

set rail_resistance [expr {1.0 / (1.0 / 70.4 + 1.0 / 46.2)}]
set m5_width 0.12
set m5_resistance [expr {19.3 * 0.024 / $m5_width}]
set m6_width 0.288
set m6_resistance [expr {11.9 * 0.032 / $m6_width}]
set m7_width 0.544

set rail_share 0.15
set m5_share 0.30
set m6_share 0.35
set via_share [expr {1.0 - $rail_share - $m5_share - $m6_share}]

# Rails (M1 in the cells, M2 over them) serve 0.54 um of rows per net.
set m5_limit [max_pitch $rail_share [expr {$cell_current * 0.54 * 1e-3}] $rail_resistance]
set m5_pitch [on_grid $m5_limit 10.8]
puts "PDN M1+M2 rails [format %.1f $rail_resistance] ohm/um: M5 pitch up to [format %.1f $m5_limit] um -> $m5_pitch um (at most 10.8 for access)"

# Over the macros, M5 straps of their own grid at a finer pitch carry the
# macro current, so M6 is sized for the densest of cells and macros.
set macro_m5_pitch 2.16
set m6_limit [max_pitch $m5_share [expr {$mesh_current * $macro_m5_pitch * 1e-3}] $m5_resistance]
set m6_limit [expr {min($m6_limit, [max_pitch $m5_share [expr {$cell_current * $m5_pitch * 1e-3}] $m5_resistance])}]
set m6_pitch [on_grid $m6_limit 21.6]
puts "PDN M5 $m5_width um [format %.2f $m5_resistance] ohm/um: M6 pitch up to [format %.1f $m6_limit] um -> $m6_pitch um"

set m7_limit [max_pitch $m6_share [expr {$mesh_current * $m6_pitch * 1e-3}] $m6_resistance]
set m7_pitch [on_grid $m7_limit 21.6]
puts "PDN M6 $m6_width um [format %.2f $m6_resistance] ohm/um: M7 pitch up to [format %.1f $m7_limit] um -> $m7_pitch um"
puts "PDN vias and pin spread keep [format %.0f [expr {100 * $via_share}]]% of the budget"

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand closer than the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS
# The macros bring VDD and VSS as horizontal M4 stripes across their width.
foreach master [dict keys $macro_mw] {
  define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid macro_$master -layer M5 -width $m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 0.5
  add_pdn_connect -grid macro_$master -layers {M4 M5}
  add_pdn_connect -grid macro_$master -layers {M5 M6}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
