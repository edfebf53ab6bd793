source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
set block [ord::get_db_block]

# MEASURED POWER
# Standard cells as the sign-off power check measured them in full_1 (SS,
# bench workload, routed parasitics, clock trees). Each macro is its own
# Liberty power in that check plus the locked sign-off addition.
set std_mw 26.3
set macro_mw [dict create fakeram_256x128 4.0 fakeram_256x64 3.0 fakeram7_64x256 2.6 fakeregfile_64x64 5.9]
set supply 0.63
set drop_share 0.02

set macros_mw 0.0
set macro_area 0.0
set bank_density 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set mw [dict get $macro_mw [$master getName]]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  set macros_mw [expr {$macros_mw + $mw}]
  set macro_area [expr {$macro_area + $area}]
  if {[$master getName] ne "fakeregfile_64x64"} {
    set bank_density [expr {max($bank_density, $mw / $area)}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
set cell_region [expr {$core_area - $macro_area}]

# Standard cells sit at about twice the average density where logic clusters.
set peak_factor 2.0
set cell_current [expr {$peak_factor * $std_mw / $supply / $cell_region}]
set mesh_current [expr {max($cell_current, $bank_density / $supply)}]
set budget [expr {1000.0 * $drop_share * $supply}]

puts "PDN power: macros [format %.1f $macros_mw] mW, standard cells $std_mw mW"
puts "PDN current density: cells [format %.2f [expr {1000.0 * $cell_current}]] uA/um2 at peak, densest RAM [format %.2f [expr {1000.0 * $bank_density / $supply}]] uA/um2"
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

# Rails (M1 in the cells, M2 over them) serve 0.54 um of rows per net. A row
# that ends at a macro halo is fed from one side only, and the clock buffers
# of the macro clock pins sit at these ends (45 uA for a BUFx12), so M5 is
# held to 5.4 um and placed to reach the row ends.
set m5_limit [max_pitch $rail_share [expr {$cell_current * 0.54 * 1e-3}] $rail_resistance]
set m5_pitch [on_grid $m5_limit 5.4]
puts "PDN M1+M2 rails [format %.1f $rail_resistance] ohm/um: M5 pitch up to [format %.1f $m5_limit] um -> $m5_pitch um (at most 5.4 for row ends)"

set core_x [dbu [$core xMin]]
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    dict set row_ends [dbu [$box xMin]] 1
  }
  if {[$box xMax] < [$core xMax]} {
    dict set row_ends [dbu [$box xMax]] -1
  }
}

# The offset is that of the first strap's centre, the other net follows one
# width and spacing later. Each strap must lie a full width inside the row.
set m5_offset 0.0
set m5_reach $m5_pitch
for {set offset 0.0} {$offset < $m5_pitch} {set offset [expr {$offset + 0.054}]} {
  set reach 0.0
  dict for {end side} $row_ends {
    foreach shift [list 0.0 [expr {$m5_width + 0.072}]] {
      set distance [expr {fmod($side * ($core_x + $offset + $shift - $end) - $m5_width, $m5_pitch)}]
      if {$distance < 0} {
        set distance [expr {$distance + $m5_pitch}]
      }
      set reach [expr {max($reach, $distance + $m5_width)}]
    }
  }
  if {$reach < $m5_reach} {
    set m5_reach $reach
    set m5_offset $offset
  }
}
puts "PDN M5 offset [format %.3f $m5_offset] um: [dict size $row_ends] row ends beside macros, each within [format %.2f $m5_reach] um of a strap"

# The RAM grids have M5 straps of their own at 2.16 um, so M6 is sized for
# the denser of cells and RAMs. M6 stays at 10.8 um or less because the clock
# buffers load the rows in clusters, not evenly as assumed here.
set macro_m5_pitch 2.16
set m6_limit [max_pitch $m5_share [expr {$mesh_current * $macro_m5_pitch * 1e-3}] $m5_resistance]
set m6_limit [expr {min($m6_limit, [max_pitch $m5_share [expr {$cell_current * $m5_pitch * 1e-3}] $m5_resistance])}]
set m6_pitch [on_grid $m6_limit 10.8]
puts "PDN M5 $m5_width um [format %.2f $m5_resistance] ohm/um: M6 pitch up to [format %.1f $m6_limit] um -> $m6_pitch um"

# Each fetch FIFO column (8.36 um wide) needs a VDD and a VSS strap over it,
# which holds M7 to 10.8 um at most.
set m7_limit [max_pitch $m6_share [expr {$mesh_current * $m6_pitch * 1e-3}] $m6_resistance]
set m7_pitch [on_grid $m7_limit 10.8]
puts "PDN M6 $m6_width um [format %.2f $m6_resistance] ohm/um: M7 pitch up to [format %.1f $m7_limit] um -> $m7_pitch um"
puts "PDN vias and pin spread keep [format %.0f [expr {100 * $via_share}]]% of the budget"

# FETCH FIFO GRID
# A 64x64 register file draws 9.4 mA over 8.36 x 28 um, six times the density
# of the RAMs. Its M5 straps at 1.08 um and M6 straps at 2.7 um keep the cut
# current per crossing and the M5 span short, and its M6 reaches the M7 pair
# that is centred on the column.
set fifo_m5_pitch 1.08
set fifo_m6_pitch 2.7
set fifo_x 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set fifo_x [dbu [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  }
}
set m7_offset [expr {fmod($fifo_x - $core_x - $m7_width - 0.064, $m7_pitch)}]
puts "PDN fetch FIFO: M5 $fifo_m5_pitch um, M6 $fifo_m6_pitch um, M7 pair centred at x = $fifo_x um"

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand closer than the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS
# The macros bring VDD and VSS as horizontal M4 stripes across their width.
# The grids have no halo, so the core M5 straps run on up to the macro edge
# and feed the first rows beside and above it.
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid macro_$master -layer M5 -width $m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 0.5
  add_pdn_connect -grid macro_$master -layers {M4 M5}
  add_pdn_connect -grid macro_$master -layers {M5 M6}
}

define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid fifo -layer M5 -width $m5_width -spacing 0.072 -pitch $fifo_m5_pitch -offset 0.3
add_pdn_stripe -grid fifo -layer M6 -width $m6_width -spacing 0.096 -pitch $fifo_m6_pitch -offset 0.5
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
add_pdn_connect -grid fifo -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
