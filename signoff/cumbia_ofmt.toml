include = "signoff/cumbia_ofmt.limits.toml"
design = "design.json"
# About 82,000 cells and ten macros after the tree: every tool gets three times its time-out.
patience = 3

# The logic checks can read an earlier stage (-D database=8_cts), and every check
# another build folder (-D flow=NAME).
[vars]
database = "final"
flow = "flow"

[files]
synth = "build/$flow/results/asap7/cumbia_ofmt/base/1_2_yosys.v"
odb = "build/$flow/$database.odb"
gds = "build/$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cumbia_ofmt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cumbia_ofmt_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize", "m_axi_arburst"]
reason = "reads are 32-byte aligned INCR bursts of 32-byte beats and at most 16 beats (interface specification, AXI read port)"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "OKAY and EXOKAY are both good data, so only rresp[1] tells an error (interface specification, AXI read port)"

# HAND-OFF VIEWS
# make views writes each with a header naming the design commit, in build/$flow/views and views/,
# ahead of the sign-off run in make signoff.
[[rebuilt]]
committed = "views/*.lef"
built = "build/$flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/$flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/$flow/views/*.sdc"

[[rebuilt]]
committed = "views/cumbia_ofmt_chains.txt"
built = "build/$flow/views/cumbia_ofmt_chains.txt"

# FAULTS
# One fault for each own check, planted in a built file.

# A scan flop with its SI left open breaks its chain in the trace.
[[fault]]
name = "scan_link_cut"
build = "env FAULT_DB=build/flow/final.odb openroad -no_splash -exit tests/faults/cut_scan_link.tcl"
command = "scripts/scan_shift.sh build/flow/final.odb"
says = "SCAN FAIL: chain"
needs = ["build/flow/final.odb"]

# A divider that only counts, without the release's take of phase 3, never leaves X in the
# four-state simulation.
[[fault]]
name = "divider_moves_dropped"
build = "python3 tests/faults/drop_divider_moves.py build/flow/results/asap7/cumbia_ofmt/base/1_2_yosys.v"
command = "scripts/reset_four_state.sh build/flow/results/asap7/cumbia_ofmt/base/1_2_yosys.v"
says = "RESET FAIL: release 0: div_phase xx"
needs = ["build/flow/results/asap7/cumbia_ofmt/base/1_2_yosys.v"]

# SLVT one point over the 35% bar.
[[fault]]
name = "slvt_share_raised"
build = "env FAULT_DB=build/flow/final.odb openroad -no_splash -exit tests/faults/raise_slvt_share.tcl"
command = "env FIGURES_DB=build/flow/final.odb openroad -no_splash -exit scripts/design_figures.tcl"
says = "FAIL slvt_share"
needs = ["build/flow/final.odb"]

# rst_n on the north edge instead of the south.
[[fault]]
name = "pin_wrong_edge"
build = "env FAULT_DB=build/flow/final.odb openroad -no_splash -exit tests/faults/move_pin.tcl"
command = "env CHECK_DB=build/flow/final.odb openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "rst_n (north"
needs = ["build/flow/final.odb"]

# The rising delay table of m_axi_arvalid in the late SS model, 20% longer. One corner and
# mode keep it to a single flat session of the block.
[[fault]]
name = "model_arc_scaled"
build = "python3 tests/faults/scale_arc.py build/flow/views/cumbia_ofmt_SS.lib m_axi_arvalid"
command = "env MODEL_CORNERS=SS MODEL_MODES=func make check-model"
says = "MODEL FAIL at SS in func mode: axi_out setup: model and block differ by"
needs = ["build/flow/final.odb", "build/flow/final_SS.spef", "build/flow/views/cumbia_ofmt_SS.lib",
         "build/flow/views/cumbia_ofmt_SS_early.lib"]

# Eight BUFx2 in series before the leaf buffer with the most registers. Its sinks arrive
# after the clk_mem window at SS on the routed SPEF, which the new buffers' nets lack.
[[fault]]
name = "clock_leaf_delayed"
build = "env FAULT_DB=build/flow/final.odb openroad -no_splash -exit tests/faults/delay_clock_leaf.tcl"
command = "env CLOCK_DB=build/flow/final.odb CLOCK_SPEF=build/flow/final_SS.spef CLOCK_CORNER=ss CLOCK_MODE=func CLOCK_OUT=build/checks/clock_tree_fault NUM_CORES=2 openroad -no_splash -exit scripts/clock_tree.tcl"
says = "FAIL clk_mem:"
needs = ["build/flow/final.odb", "build/flow/final_SS.spef"]

# Bank 1's write arbiter keeps its pointer through every grant, so the lowest requesting lane always wins.
[[fault]]
name = "arbiter_pointer_stuck"
build = "tests/faults/stick_arbiter_pointer.sh"
command = "scripts/bank_fairness.sh"
says = "bank 1 granted lane"

# The read address port register loads on every edge, so a waiting address changes before
# arready.
[[fault]]
name = "address_slice_free"
build = "python3 tests/faults/free_address_slice.py rtl/front_end.sv"
command = "make formal-address"
says = "formal-address prove: FAIL"
needs = ["rtl/front_end.sv"]
