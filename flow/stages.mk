# PLACE AND ROUTE STAGES
STAGES_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD   ?= $(STAGES_ROOT)/build/flow
FLOW_NETLIST ?= $(if $(SYNTH_NETLIST),$(SYNTH_NETLIST),$(FLOW_BUILD)/results/asap7/cumbia_ofmt/base/1_2_yosys.v)
FLOW_SDC     ?= $(STAGES_ROOT)/constraints/cumbia_ofmt_func.sdc
OPENROAD     ?= openroad

# The machine is shared: every stage runs on 4 threads, whatever NUM_CORES says.
STAGE_THREADS = 4

STAGE_ENV  = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) NUM_CORES=$(STAGE_THREADS)
STAGE_DEPS = $(STAGES_ROOT)/flow/common.tcl $(FLOW_SDC)

# Each stage depends on the content of its script and the shared files.
SIGNATURE_FILES_floorplan   = $(STAGES_ROOT)/flow/floorplan.tcl $(STAGE_DEPS)
SIGNATURE_FILES_pdn         = $(STAGES_ROOT)/flow/pdn.tcl $(STAGE_DEPS)
SIGNATURE_FILES_scan_swap   = $(STAGES_ROOT)/flow/scan_swap.tcl $(STAGE_DEPS)
SIGNATURE_FILES_place       = $(STAGES_ROOT)/flow/place.tcl $(STAGE_DEPS)
SIGNATURE_FILES_scan_stitch = $(STAGES_ROOT)/flow/scan_stitch.tcl $(STAGE_DEPS)

# Each stage log ends with its run time and peak memory.
# $(call run_stage,script,log name,extra environment)
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	cd $(FLOW_BUILD) && env $(STAGE_ENV) $(3) /usr/bin/time -f 'STAGE $(2): %e s, peak memory %M kB' \
	  $(OPENROAD) -no_splash -exit $(STAGES_ROOT)/flow/$(1) \
	  > $(FLOW_BUILD)/logs/$(2).log 2>&1 || { tail -40 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
endef

$(FLOW_BUILD)/2_floorplan.odb: $(call signature,floorplan) $(FLOW_NETLIST)
	$(call run_stage,floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_pdn.odb: $(call signature,pdn) $(FLOW_BUILD)/2_floorplan.odb
	$(call run_stage,pdn.tcl,3_pdn)

$(FLOW_BUILD)/4_scan_swap.odb: $(call signature,scan_swap) $(FLOW_BUILD)/3_pdn.odb
	$(call run_stage,scan_swap.tcl,4_scan_swap)

$(FLOW_BUILD)/5_place.odb: $(call signature,place) $(FLOW_BUILD)/4_scan_swap.odb
	$(call run_stage,place.tcl,5_place,PLACE_STEP=global)

$(FLOW_BUILD)/6_scan_stitch.odb: $(call signature,scan_stitch) $(FLOW_BUILD)/5_place.odb
	$(call run_stage,scan_stitch.tcl,6_scan_stitch)

$(FLOW_BUILD)/7_detail_place.odb: $(call signature,place) $(FLOW_BUILD)/6_scan_stitch.odb
	$(call run_stage,place.tcl,7_detail_place,PLACE_STEP=detail)

.PHONY: floorplan pdn scan_swap place scan_stitch detail_place check_floorplan clean_stages
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan_swap: $(FLOW_BUILD)/4_scan_swap.odb
place: $(FLOW_BUILD)/5_place.odb
scan_stitch: $(FLOW_BUILD)/6_scan_stitch.odb
detail_place: $(FLOW_BUILD)/7_detail_place.odb

check_floorplan: $(FLOW_BUILD)/7_detail_place.odb
	CHECK_DB=$< $(OPENROAD) -no_splash -exit $(STAGES_ROOT)/scripts/check_floorplan.tcl

clean_stages:
	rm -f $(FLOW_BUILD)/[2-7]_*.odb
