# ROUTED PARASITICS
# The technology LEF gives the cuts no resistance, so they take the kit's
# values from its RC settings (kOhm there) before extraction. Without them
# route_2 and full_1 read 140 ps more clk_mem setup slack at SS than the
# sign-off extraction.
proc extract_routed {} {
  global platform_dir
  set settings [open $platform_dir/setRC.tcl]
  while {[gets $settings line] >= 0} {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohm}]
    }
  }
  close $settings
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
