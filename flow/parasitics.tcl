# ROUTED PARASITICS
# extract_parasitics does not annotate the timer: without the SPEF read back,
# route_2 and full_1 were timed with no wire parasitics, and clk_mem setup at
# SS read +159.7 ps where sign-off reads +20.6 ps.
proc extract_routed {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
