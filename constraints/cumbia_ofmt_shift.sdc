# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# Shift mode: the three clock muxes put scan_clk on every tree, dividers included.
set_case_analysis 1 [get_ports scan_mode]

# UNCERTAINTY
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# The 6 fF floor of this mode covers the west ports too.
set_load 6 [get_ports {m_axi_* cfg_* scan_out* div_phase*} -filter "direction == output"]
set_load 10 [get_ports m_axis_* -filter "direction == output"]

source /opt/signoff/sdc.tcl

# PORTS
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {rst_n scan_en scan_in* m_axi_* m_axis_* cfg_*} -filter "direction == input"]
set outputs [get_ports {scan_out* div_phase* m_axi_* m_axis_t* cfg_req_ready cfg_rsp_*} -filter "direction == output"]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
