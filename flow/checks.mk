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
CLOCK_SHIFT_SDC ?= $(CHECKS_ROOT)/constraints/cumbia_ofmt_shift.sdc
CLOCK_CORES ?= 4
FIGURES_DB ?= $(FLOW_BUILD)/7_detail_place.odb
IR_DB      ?= $(FLOW_BUILD)/7_detail_place.odb
IR_POWER   ?=
RISK_DB    ?= $(FLOW_BUILD)/final.odb
RISK_SPEF_SS ?= $(CLOCK_SPEF_SS)
RISK_SPEF_FF ?= $(CLOCK_SPEF_FF)
RISK_CORES ?= 3

.PHONY: checks scan-shift reset-four-state clock-tree design-figures ir-placed ir-map risk-report

checks: scan-shift reset-four-state clock-tree design-figures risk-report

scan-shift: $(SCAN_DB)
	SCAN_OUT=$(CHECKS_BUILD)/scan_shift $(CHECKS_ROOT)/scripts/scan_shift.sh $(SCAN_DB)

reset-four-state: $(FLOW_NETLIST)
	RESET_OUT=$(CHECKS_BUILD)/reset_four_state $(CHECKS_ROOT)/scripts/reset_four_state.sh $(FLOW_NETLIST)

# $(call clock_tree_corner,corner,SPEF or empty,mode,log name)
define clock_tree_corner
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(2) CLOCK_CORNER=$(1) CLOCK_MODE=$(3) CLOCK_OUT=$(CHECKS_BUILD)/clock_tree \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) CLOCK_SHIFT_SDC=$(CLOCK_SHIFT_SDC) NUM_CORES=$(CLOCK_CORES) \
	  $(OPENROAD) -no_splash -exit $(CHECKS_ROOT)/scripts/clock_tree.tcl > $(CHECKS_BUILD)/clock_tree/$(4).log 2>&1; \
	  status=$$?; grep -E '^(CLOCK|FIGURE|PASS|FAIL|REPORT|Error)|^  ' $(CHECKS_BUILD)/clock_tree/$(4).log; exit $$status
endef

# One corner and one mode a session, so that the generated clocks' latencies
# are not mixed and the shift constraints do not stack on the func ones. The
# shift session of a corner reads the func session's sinks and writes the
# integration report. The windows are bars at SS only, and every session runs
# even when an earlier one fails.
clock-tree: $(CLOCK_DB)
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	-$(call clock_tree_corner,ss,$(CLOCK_SPEF_SS),func,ss)
	-$(call clock_tree_corner,ss,$(CLOCK_SPEF_SS),shift,ss_shift)
	-$(call clock_tree_corner,ff,$(CLOCK_SPEF_FF),func,ff)
	-$(call clock_tree_corner,ff,$(CLOCK_SPEF_FF),shift,ff_shift)
	@status=0; cd $(CHECKS_BUILD)/clock_tree; \
	  grep -q '^CLOCK PASS at SS' ss.log || { echo "clock-tree: failed at SS"; status=1; }; \
	  grep -q '^CLOCK FF reported' ff.log || { echo "clock-tree: failed at FF"; status=1; }; \
	  grep -q '^REPORT PASS at SS' ss_shift.log || { echo "clock-tree: no integration report at SS"; status=1; }; \
	  grep -q '^REPORT PASS at FF' ff_shift.log || { echo "clock-tree: no integration report at FF"; status=1; }; \
	  exit $$status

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

# Drop map of both rails from the node voltages of sign-off's ir check
IR_MAP_DIR ?= $(CHECKS_ROOT)/build/signoff/cumbia_ofmt/ir
ir-map:
	@mkdir -p $(CHECKS_BUILD)
	python3 $(CHECKS_ROOT)/scripts/ir_picture.py $(IR_MAP_DIR)/VDD.voltage.csv $(IR_MAP_DIR)/VSS.voltage.csv \
	  $(CHECKS_BUILD)/ir_map.png

# $(call risk_corner,corner,SPEF or empty)
define risk_corner
	RISK_DB=$(RISK_DB) RISK_SPEF=$(2) FLOW_CORNER=$(1) RISK_OUT=$(CHECKS_BUILD)/risk_report \
	  FLOW_BUILD=$(dir $(abspath $(RISK_DB))) FLOW_SDC=$(FLOW_SDC) NUM_CORES=$(RISK_CORES) \
	  $(OPENROAD) -no_splash -exit $(CHECKS_ROOT)/scripts/risk_report.tcl > $(CHECKS_BUILD)/risk_report/$(1).log 2>&1; \
	  status=$$?; grep -E '^(RISK|Error)' $(CHECKS_BUILD)/risk_report/$(1).log; exit $$status
endef

# Figures of the known risks for chip integration, from the database that is
# signed off: setup at SS, hold and the hold buffers of the row buffer read
# at FF. Both sessions run even when the first fails.
risk-report: $(RISK_DB)
	@mkdir -p $(CHECKS_BUILD)/risk_report
	-$(call risk_corner,SS,$(RISK_SPEF_SS))
	-$(call risk_corner,FF,$(RISK_SPEF_FF))
	@status=0; cd $(CHECKS_BUILD)/risk_report; \
	  grep -q '^RISK PASS at SS' SS.log || { echo "risk-report: failed at SS"; status=1; }; \
	  grep -q '^RISK PASS at FF' FF.log || { echo "risk-report: failed at FF"; status=1; }; \
	  [ $$status -ne 0 ] || cat risks_SS.txt risks_FF.txt > risk_report.txt; \
	  exit $$status
