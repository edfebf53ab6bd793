# PATHS
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $project_dir/build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set flow_dir [file normalize $::env(FLOW_BUILD)]
}
set sdc_file $project_dir/constraints/cumbia_ofmt_func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file [file normalize $::env(FLOW_SDC)]
}
file mkdir $flow_dir/reports

set num_cores 4
if {[info exists ::env(NUM_CORES)]} {
  set num_cores $::env(NUM_CORES)
}
set_thread_count $num_cores

# LIBRARIES
# Synthesis maps to LVT and SLVT. The macros have one typical view each.
set vt_tags {L SL}
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeram_256x128 fakeram7_64x256}

proc read_libraries {} {
  global platform_dir vt_tags macro_masters
  source $platform_dir/liberty_suppressions.tcl
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

proc read_physical {} {
  global platform_dir vt_tags macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

proc set_parasitic_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# STAGE DATABASES
proc load_stage {name} {
  global flow_dir sdc_file
  read_libraries
  read_db $flow_dir/$name.odb
  read_sdc $sdc_file
  set_parasitic_rc
  # DFFHQx4 has no scan twin, and SDF and ICG cells are placed by the flow only.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb.tmp
  file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}
