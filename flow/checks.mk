# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each reads a database
# or netlist of the flow and fails when its script fails.
CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD   ?= $(CHECKS_ROOT)/build/flow
FLOW_NETLIST ?= $(FLOW_BUILD)/results/asap7/cumbia_ofmt/base/1_2_yosys.v
FLOW_SDC     ?= $(CHECKS_ROOT)/constraints/cumbia_ofmt_func.sdc
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
OPENROAD     ?= openroad

SCAN_DB    ?= $(FLOW_BUILD)/7_detail_place.odb
CLOCK_DB   ?= $(FLOW_BUILD)/8_cts.odb
CLOCK_SPEF_SS ?=
CLOCK_SPEF_FF ?=
FIGURES_DB ?= $(FLOW_BUILD)/7_detail_place.odb
IR_DB      ?= $(FLOW_BUILD)/7_detail_place.odb
IR_POWER   ?=

.PHONY: checks scan-shift reset-four-state clock-tree design-figures ir-placed

checks: scan-shift reset-four-state clock-tree design-figures

scan-shift: $(SCAN_DB)
	SCAN_OUT=$(CHECKS_BUILD)/scan_shift $(CHECKS_ROOT)/scripts/scan_shift.sh $(SCAN_DB)

reset-four-state: $(FLOW_NETLIST)
	RESET_OUT=$(CHECKS_BUILD)/reset_four_state $(CHECKS_ROOT)/scripts/reset_four_state.sh $(FLOW_NETLIST)

# $(call clock_tree_corner,corner,SPEF or empty)
define clock_tree_corner
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(2) CLOCK_CORNER=$(1) CLOCK_OUT=$(CHECKS_BUILD)/clock_tree \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) NUM_CORES=4 \
	  $(OPENROAD) -no_splash -exit $(CHECKS_ROOT)/scripts/clock_tree.tcl > $(CHECKS_BUILD)/clock_tree/$(1).log 2>&1; \
	  status=$$?; grep -E '^(CLOCK|FIGURE|PASS|FAIL|Error)|^  ' $(CHECKS_BUILD)/clock_tree/$(1).log; exit $$status
endef

# One corner a session, so that the generated clocks' latencies are not mixed.
# The windows are bars at SS only, and FF is reported even when SS fails.
clock-tree: $(CLOCK_DB)
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	-$(call clock_tree_corner,ss,$(CLOCK_SPEF_SS))
	$(call clock_tree_corner,ff,$(CLOCK_SPEF_FF))
	@grep -q '^CLOCK PASS at SS' $(CHECKS_BUILD)/clock_tree/ss.log || { echo "clock-tree: failed at SS"; exit 1; }

design-figures: $(FIGURES_DB)
	@mkdir -p $(CHECKS_BUILD)
	FIGURES_DB=$(FIGURES_DB) $(OPENROAD) -no_splash -exit $(CHECKS_ROOT)/scripts/design_figures.tcl > $(CHECKS_BUILD)/design_figures.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL|Error)' $(CHECKS_BUILD)/design_figures.log; exit $$status

# Static drop of a placed database at the power table of a sign-off power
# check (its instances.tsv), given as IR_POWER. Fails above 2% on a rail.
ir-placed: $(IR_DB)
	@mkdir -p $(CHECKS_BUILD)/ir_placed
	IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_OUT=$(CHECKS_BUILD)/ir_placed \
	  $(OPENROAD) -no_splash -threads 4 -exit $(CHECKS_ROOT)/scripts/ir_placed.tcl > $(CHECKS_BUILD)/ir_placed.log 2>&1; \
	  status=$$?; grep -E '^(IR|Error)' $(CHECKS_BUILD)/ir_placed.log; exit $$status
