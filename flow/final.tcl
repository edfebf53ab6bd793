source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set step views
if {[info exists ::env(FINAL_STEP)]} {
  set step $::env(FINAL_STEP)
}
set report $flow_dir/reports

# DATABASE, NETLIST AND TIMING AT SS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
if {$step eq "views"} {
  load_backend 12_touch none
  global_connect
  save_stage final
  write_def $flow_dir/final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $flow_dir/final.v

  extract_routed $flow_dir/final_$corner.spef
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  write_clock_report $report/clock_tree_final_$corner.txt
  set out [open $report/final_timing_$corner.txt w]
  foreach line [report_slacks final] {
    puts $out $line
  }
  close $out
  report_checks -path_delay max -group_path_count 3 -digits 1 > $report/final_checks_$corner.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report/final_checks_$corner.rpt
  report_design_area

  write_sdc -no_timestamp $flow_dir/final_func.sdc
  write_abstract_lef -bloat_occupied_layers $flow_dir/final.lef
  exit
}

# LIBERTY, ONE CORNER AND MODE A SESSION
# With several corners loaded, the fast view took the slow clock to
# output, which hides hold at the next level. The func session extracts the
# corner's SPEF and the shift session reads it back.
if {$step eq "model"} {
  set mode func
  if {[info exists ::env(MODEL_MODE)]} {
    set mode $::env(MODEL_MODE)
  }
  if {$mode eq "func"} {
    set name final_$corner
    load_backend final none
    extract_routed $flow_dir/final_$corner.spef
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    # Timing at this corner with the full constraints
    write_clock_report $report/clock_tree_final_$corner.txt
    set out [open $report/final_timing_$corner.txt w]
    foreach line [report_slacks final] {
      puts $out $line
    }
    close $out
    set model_sdc $sdc_file
    set model_clock clk_mem
  } else {
    set name final_${mode}_$corner
    set model_sdc $project_dir/constraints/cumbia_ofmt_$mode.sdc
    load_backend final spef:$flow_dir/final_$corner.spef $model_sdc
    set model_clock scan_clk
  }

  write_timing_model -library_name $name -cell_name cumbia_ofmt $flow_dir/${name}_etm.lib
  set model_spef $flow_dir/final_$corner.spef
  set model_skeleton $flow_dir/${name}_etm.lib
  set model_late $flow_dir/$name.lib
  set model_early $flow_dir/${name}_early.lib
  set model_comment "cumbia_ofmt in $mode mode at $corner. Pins and clock tree arcs by write_timing_model,\
data arcs from the routed block's own timing by flow/model_arcs.tcl"
  source [file join [file dirname [info script]] model_arcs.tcl]
  exit
}

# SHIFT MODE CONSTRAINTS
if {$step eq "shift"} {
  load_backend final none $project_dir/constraints/cumbia_ofmt_shift.sdc
  write_sdc -no_timestamp $flow_dir/final_shift.sdc
  exit
}

# GDS
# The DEF is streamed with the kit's cell layouts, as the flow's own merge
# does. The fakeram and fakeregfile macros have no layout in the kit.
if {$step eq "gds"} {
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  set cells {}
  foreach tag $vt_tags {
    lappend cells $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
  }
  exec klayout -zz \
    -rd design_name=cumbia_ofmt \
    -rd in_def=$flow_dir/final.def \
    -rd in_files=[join $cells] \
    -rd seal_file= \
    -rd out_file=$flow_dir/final.gds \
    -rd tech_file=[klayout_tech] \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  layout_picture $flow_dir/final.gds $report/final.png {20/0 30/0 40/0 50/0 60/0 70/0}
  exit
}

puts "Error: unknown FINAL_STEP $step"
exit 1
