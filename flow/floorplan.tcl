source [file join [file dirname [info script]] common.tcl]

set netlist $project_dir/build/flow/results/asap7/cumbia_ofmt/base/1_2_yosys.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist [file normalize $::env(FLOW_NETLIST)]
}

read_libraries
read_physical
read_verilog $netlist
link_design cumbia_ofmt

set db [ord::get_db]
set block [ord::get_db_block]

# CELL AREA
# Every flop becomes a scan flop after the floorplan, so the core is sized
# for the SDFH twin of each mapped DFFHQN.
set std_area 0.0
set std_cells 0
set macro_area 0.0
set macro_count 0
set flop_count 0
set scan_extra 0.0
set unmapped_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set std_area [expr {$std_area + $area}]
  incr std_cells
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[dbu [$twin getWidth]] * [dbu [$twin getHeight]]}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
    incr flop_count
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] &&
            ![string match DLL* [$master getName]] && ![string match DHL* [$master getName]]} {
    lappend unmapped_flops [$inst getName]
  }
}
if {[llength $unmapped_flops] > 0} {
  puts "Error: [llength $unmapped_flops] flops have no SDFH twin, first [lindex $unmapped_flops 0]"
  exit 1
}

# CORE AND DIE
set utilization 0.52
set aspect 1.5
set row_pair [um 0.54]
set site_width [um 0.054]
set margin [um 2.16]

set needed_area [expr {$std_area + $scan_extra + $macro_area}]
set core_target [expr {$needed_area / $utilization}]
set height_target [expr {sqrt($core_target / $aspect)}]
set core_height [expr {int(ceil([um $height_target] / double($row_pair))) * $row_pair}]
set core_width [expr {int(ceil($aspect * $core_height / double($site_width))) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts "FLOORPLAN standard cells  [format %9.1f $std_area] um2 in $std_cells cells"
puts "FLOORPLAN scan flops      [format %9.1f $scan_extra] um2 more for $flop_count DFFHQN to SDFH"
puts "FLOORPLAN macros          [format %9.1f $macro_area] um2 in $macro_count macros"
puts "FLOORPLAN core target     [format %9.1f $core_target] um2 = [format %.1f $needed_area] / $utilization"
puts "FLOORPLAN core height     sqrt([format %.1f $core_target] / $aspect) = [format %.2f $height_target] -> [dbu $core_height] um (rows in pairs of 0.54 um)"
puts "FLOORPLAN core width      $aspect x [dbu $core_height] -> [dbu $core_width] um (sites of 0.054 um)"
puts "FLOORPLAN core            [dbu $core_width] x [dbu $core_height] um, ratio [format %.4f [expr {double($core_width) / $core_height}]], utilization [format %.2f [expr {100.0 * $needed_area / ([dbu $core_width] * [dbu $core_height])}]]%"
puts "FLOORPLAN die             [dbu $die_width] x [dbu $die_height] um, [dbu $margin] um margin"

initialize_floorplan \
  -die_area [list 0 0 [dbu $die_width] [dbu $die_height]] \
  -core_area [list [dbu $margin] [dbu $margin] [dbu [expr {$margin + $core_width}]] [dbu [expr {$margin + $core_height}]]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Every fakeram has its pins on the west edge of its LEF (M4), so R0 faces
# the logic to the west and MY faces it to the east.
set core [$block getCoreArea]
set core_x [dbu [$core xMin]]
set core_y [dbu [$core yMin]]
set width [dbu $core_width]
set height [dbu $core_height]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [dbu [$master getWidth]] [dbu [$master getHeight]]]
}

# place_macro moves a macro until its M4 pins sit on M4 tracks. The
# location is put on that grid first, rounded away from the edge or
# neighbour named by the direction, so that nothing moves afterwards.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step

proc on_track {master_name y direction} {
  global core_y track_origin track_step
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_y [expr {([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2}]
      break
    }
  }
  set pin [expr {[um [expr {$core_y + $y}]] + $pin_y - $track_origin}]
  set steps [expr {$direction eq "down" ? floor($pin / double($track_step)) : ceil($pin / double($track_step))}]
  return [expr {[dbu [expr {$track_origin + int($steps) * $track_step - $pin_y}]] - $core_y}]
}

proc place_block {name x y orient} {
  global core_x core_y
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

set fifo [macros_of fakeregfile_64x64]
set header [macros_of fakeram_256x64]
set banks [macros_of fakeram_256x128]
set chroma [macros_of fakeram7_64x256]
if {[llength $fifo] != 4 || [llength $header] != 1 || [llength $banks] != 4 || [llength $chroma] != 1} {
  puts "Error: expected 4 fetch FIFO, 1 header cache, 4 row buffer and 1 chroma line macros"
  exit 1
}
lassign [master_size fakeregfile_64x64] fifo_w fifo_h
lassign [master_size fakeram_256x64] header_w header_h
lassign [master_size fakeram_256x128] bank_w bank_h
lassign [master_size fakeram7_64x256] chroma_w chroma_h

# west band: AXI port registers in a strip at the pins, then the fetch FIFO
# column against the north edge facing the distributor. The header cache
# faces back into the FIFO channel, toward the AXI registers that write it
# and the fetcher that reads it.
set axi_strip 16.0
set fifo_channel 14.0
set fifo_x $axi_strip
set fifo_y $height
foreach name $fifo {
  set fifo_y [on_track fakeregfile_64x64 [expr {$fifo_y - $fifo_h}] down]
  place_block $name $fifo_x $fifo_y MY
}
set header_x [expr {$fifo_x + $fifo_w + $fifo_channel}]
place_block [lindex $header 0] $header_x [on_track fakeram_256x64 0 up] R0

# east band: the chroma line buffer in the north-east corner facing the
# output formatter, with the stream pins below it
set chroma_x [expr {$width - $chroma_w}]
set chroma_y [on_track fakeram7_64x256 [expr {$height - $chroma_h}] down]
place_block [lindex $chroma 0] $chroma_x $chroma_y R0

# east-centre: the row buffer banks in one row, pairs 0-1 and 2-3 facing
# each other across a channel that holds their input and output registers
set formatter_band 16.0
set bank_channel 15.0
set bank_row_w [expr {4 * $bank_w + 2 * $bank_channel}]
set bank_x [expr {$chroma_x - $formatter_band - $bank_row_w}]
set bank_y [on_track fakeram_256x128 [expr {($height - $bank_h) / 2.0}] down]
set channels {}
foreach {west east} $banks {
  place_block $west $bank_x $bank_y MY
  set channel_x [expr {$bank_x + $bank_w}]
  lappend channels $channel_x
  place_block $east [expr {$channel_x + $bank_channel}] $bank_y R0
  set bank_x [expr {$channel_x + $bank_channel + $bank_w}]
}

# The lanes need a band between the west band and the bank row.
set lane_band [expr {[lindex $channels 0] - $bank_w - $header_x - $header_w}]
puts "FLOORPLAN lane band west of the bank row [format %.1f $lane_band] um"
if {$lane_band < 10.0} {
  puts "Error: the bank row leaves only [format %.1f $lane_band] um for the lanes"
  exit 1
}

# edge rule: flush with the core edge or at least 15 um away from it
set edge_rule 15.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set gaps [list [expr {[dbu [$box xMin]] - $core_x}] [expr {[dbu [$box yMin]] - $core_y}] \
                 [expr {$core_x + $width - [dbu [$box xMax]]}] [expr {$core_y + $height - [dbu [$box yMax]]}]]
  foreach gap $gaps {
    if {$gap < -0.001 || ($gap > 0.1 && $gap < $edge_rule)} {
      puts "Error: [$inst getName] lies [format %.2f $gap] um from a core edge"
      exit 1
    }
  }
  puts "FLOORPLAN macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at [dbu [$box xMin]] [dbu [$box yMin]]"
}

# KEEP-OUTS
# Rows stop 4 um short of the east and west macro edges and 2 um short of
# the others. The pins are on the east or west edge, so the wider halo keeps
# their M4 access clear, and hold buffers go just beyond it. The back edges
# mostly meet another macro or the core edge, where the halo costs nothing.
set halo_x 4.0
set halo_y 2.0

# Soft blockages at the ends of each bank channel keep global placement from
# filling the mouths that the channel's routes enter by.
set mouth_depth 8.0
foreach channel_x $channels {
  set x1 [expr {$core_x + $channel_x + $halo_x}]
  set x2 [expr {$core_x + $channel_x + $bank_channel - $halo_x}]
  foreach {y1 y2} [list [expr {$core_y + $bank_y - $mouth_depth}] [expr {$core_y + $bank_y}] \
                        [expr {$core_y + $bank_y + $bank_h}] [expr {$core_y + $bank_y + $bank_h + $mouth_depth}]] {
    set blockage [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
    $blockage setSoft
  }
}

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# PINS
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set west_pins [ports_matching {^m_axi_}]
set east_pins [ports_matching {^m_axis_}]
set cfg_pins [ports_matching {^cfg_}]
set test_pins [concat [ports_matching {^scan_}] rst_n [ports_matching {^div_phase}]]

set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names clk_mem -region left:[expr {$core_y}]-[expr {$core_y + 20}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$core_y}]-[expr {$core_y + $chroma_y - 4}]
set_io_pin_constraint -pin_names $cfg_pins -region bottom:[expr {$core_x + 0.35 * $width}]-[expr {$core_x + 0.65 * $width}]
set_io_pin_constraint -pin_names $test_pins -region bottom:[expr {$core_x + 2}]-[expr {$core_x + $header_x - 2}]

set groups {}
foreach bus {m_axi_rdata m_axi_araddr m_axis_tdata cfg_req_data cfg_rsp_data scan_in scan_out} {
  lappend groups -group_pins [ports_matching "^$bus\\\["]
}
place_pins -hor_layers M4 -ver_layers M5 {*}$groups

foreach side {west east cfg test} {
  puts "FLOORPLAN pins $side [llength [set ${side}_pins]]"
}

# BANK ROW CROSSING
# Only M5 to M7 pass over a bank. The east pair's write buses cross the west
# pair and the west pair's read data cross the east pair, so both are held
# to the M6 tracks over one bank.
set m6_pitch 0.064
set m6_tracks [expr {int($bank_h / $m6_pitch)}]
proc bank_signals {name direction} {
  set nets {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      lappend nets [$net getName]
    }
  }
  return [llength [lsort -unique $nets]]
}
set west_pair [lrange $banks 0 1]
set east_pair [lrange $banks 2 3]
set over_west 0
foreach name $east_pair {
  incr over_west [bank_signals $name INPUT]
}
set over_east 0
foreach name $west_pair {
  incr over_east [bank_signals $name OUTPUT]
}
puts "FLOORPLAN DR-11 M6 tracks over a bank: [format %.1f $bank_h] / $m6_pitch = $m6_tracks"
puts "FLOORPLAN DR-11 nets across the west pair (east pair inputs): $over_west, [format %.0f [expr {100.0 * $over_west / $m6_tracks}]]% of M6"
puts "FLOORPLAN DR-11 nets across the east pair (west pair outputs): $over_east, [format %.0f [expr {100.0 * $over_east / $m6_tracks}]]% of M6"

save_stage 2_floorplan
