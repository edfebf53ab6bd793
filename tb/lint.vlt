`verilator_config
lint_off -rule DECLFILENAME -file "*/kit_cells.sv"
