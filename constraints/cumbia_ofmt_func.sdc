# CLOCKS
create_clock -name clk_mem -period 938 [get_ports clk_mem]

set d2_mux [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_clk_d2_mux*] -filter "direction == output"]
set d4_mux [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_clk_d4_mux*] -filter "direction == output"]

# clk_d2 starts at its scan clock mux, one gate after the divider flop
create_generated_clock -name clk_d2 -source [get_ports clk_mem] -divide_by 2 $d2_mux
# clk_d4 starts at its scan clock mux, one gate after the divider flop
create_generated_clock -name clk_d4 -source [get_ports clk_mem] -divide_by 4 $d4_mux

# Declared although the muxes stop it in this mode, so that its pin counts as a clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# Functional mode: the clock muxes pass clk_mem and the divider outputs.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds the shift enable low. Its own timing belongs to the shift mode.
set_case_analysis 0 [get_ports scan_en]

# UNCERTAINTY
set_clock_uncertainty -setup 28.2 [get_clocks clk_mem]
set_clock_uncertainty -setup 56.3 [get_clocks clk_d2]
set_clock_uncertainty -setup 112.6 [get_clocks clk_d4]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk_mem clk_d2 clk_d4 scan_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports m_axi_* -filter "direction == output"]
set_load 10 [get_ports m_axis_* -filter "direction == output"]
set_load 6 [get_ports {cfg_* scan_out* div_phase*} -filter "direction == output"]

source /opt/signoff/sdc.tcl

# AXI READ PORT
set outside [at_mean_arrival clk_mem]
set_input_delay {*}$outside -max 420 [get_ports m_axi_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports m_axi_* -filter "direction == input"]
set_output_delay {*}$outside -max 375 [get_ports m_axi_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports m_axi_* -filter "direction == output"]

# RESET AND TEST PORTS
# With scan_clk stopped the test ports can only reach clk_mem, clk_d2 and clk_d4
# flops, so they are timed on clk_mem like the reset.
set_input_delay {*}$outside -max 281.4 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 281.4 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# DIVIDER PHASE
# Neighbours divide their own clk_mem in this phase, so it is budgeted like any clk_mem output.
set_output_delay {*}$outside -max 281.4 [get_ports div_phase*]
set_output_delay {*}$outside -min 0 [get_ports div_phase*]

# STREAM PORT
set outside [at_mean_arrival clk_d2]
set_input_delay {*}$outside -max 1030 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 1030 [get_ports {m_axis_t*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_t*} -filter "direction == output"]

# CONFIGURATION PORT
set outside [at_mean_arrival clk_d4]
set_input_delay {*}$outside -max 1700 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$outside -max 1700 [get_ports {cfg_req_ready cfg_rsp_data* cfg_rsp_valid}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_req_ready cfg_rsp_data* cfg_rsp_valid}]

# CLK_MEM TO CLK_D4
# clk_d4 rises on the clk_mem edge into divider phase 0, and the registers below change only
# on edges into phase 3. Setup keeps the one clk_mem period up to the clk_d4 edge. Hold is
# checked with the launch one clk_mem cycle after the clk_d4 edge instead of on it, which is
# two cycles earlier than the real launch.

# Status toward cfg_decoder
# frame_control loads busy, start_pending, abort_busy, error_events and frame_count only while
# phase_two is high, on the edge into phase 3. Their reset first acts on a held edge into
# phase 3, where a reset request parks the divider. The frame_control check "status register
# loaded on a clk_d4 edge" asserts that they hold across every clk_d4 rising edge.
set_multicycle_path -hold 1 -start -from [get_cells -hierarchical {u_frame_control.busy* u_frame_control.start_pending* u_frame_control.abort_busy* u_frame_control.error_events* u_frame_control.frame_count*}] -to [get_clocks clk_d4]

# Block reset
# block_run drives rst_d4, a synchronous reset on the D pins of cfg_decoder. clock_reset loads
# it on reset_load (a step into phase 3, or the release's edge that takes phase 3) and while
# the reset request is high. The first edge of a
# request is a held edge, on which no divided clock rises, and later request edges load the same
# value. The clock_reset check "a reset changed on a clk_d2 rising edge" covers every clk_d4
# rising edge too.
set_multicycle_path -hold 1 -start -from [get_cells -hierarchical u_clock_reset.block_run*] -to [get_clocks clk_d4]

# Port gates
# block_run, as rst_mem, also gates TVALID, TLAST, TUSER, cfg_req_ready and cfg_rsp_valid at the
# ports. It falls only on a held edge that two more held edges follow, and div_phase holds the
# neighbours' divided clocks with the block's, so the closed outputs have three clk_mem periods
# before the next clk_d2 or clk_d4 edge on either side. It rises on an edge into phase 3 while
# the outputs behind the gates stay low up to the next clk_mem edge, so the rise reaches no port
# before it. The clock_reset check "a divided clock rose within three clk_mem edges of the ports
# closing" and the top-level check "the ports opened with a port register full" assert both. The
# gate on m_axi_arvalid is timed in one clk_mem cycle.
set gated_ports [get_ports {m_axis_tvalid m_axis_tlast m_axis_tuser* cfg_req_ready cfg_rsp_valid}]
# Setup gets the three clk_mem periods up to the divided edge.
set_multicycle_path -setup 3 -start -from [get_cells -hierarchical u_clock_reset.block_run*] -to $gated_ports
# Hold stays on the divided edge itself.
set_multicycle_path -hold 2 -start -from [get_cells -hierarchical u_clock_reset.block_run*] -to $gated_ports

# CLK_MEM TO CLK_D2
# clk_d2 rises on the clk_mem edges into divider phases 0 and 2, and the registers below change
# only on edges into phases 1 and 3. d2_edge_next is high in the clk_mem cycle before every
# clk_d2 rising edge, so a register that loads only while it is low never loads on one. Setup
# keeps the one clk_mem period up to the clk_d2 edge. Hold is checked with the launch one
# clk_mem cycle after the clk_d2 edge instead of on it.

# Row buffer read data
# The launch registers load on launch_load, which is low whenever d2_edge_next is high. The
# row buffer check "launch register loaded next to a clk_d2 edge" asserts this.
set_multicycle_path -hold 1 -start -from [get_cells -hierarchical *u_buffer*launch_*] -to [get_clocks clk_d2]

# Row buffer quiet
# quiet feeds line_idle and loads only while d2_edge_next is low. The row buffer check "quiet
# loaded on a clk_d2 edge" asserts this.
set_multicycle_path -hold 1 -start -from [get_cells -hierarchical *u_buffer*quiet*] -to [get_clocks clk_d2]

# Parameter stage
# unit_params feeds the output formatter and loads only while d2_edge_next is low. The top
# level check "parameter pipeline loaded on a clk_d2 edge" asserts this.
set_multicycle_path -hold 1 -start -from [get_cells -hierarchical unit_params*] -to [get_clocks clk_d2]

# Datapath reset
# datapath_run drives dp_rst_d2, a synchronous reset on the D pins of the back end's clk_d2
# flops. It shares the load enable of block_run, and the abort countdown behind it moves on
# reset_load alone, so it changes only on edges into phase 3. The clock_reset check "a reset
# changed on a clk_d2 rising edge" asserts this.
set_multicycle_path -hold 1 -start -from [get_cells -hierarchical u_clock_reset.datapath_run*] -to [get_clocks clk_d2]
