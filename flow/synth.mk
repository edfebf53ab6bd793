# ORFS SYNTHESIS
SYNTH_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SYNTH_WORK    ?= $(SYNTH_ROOT)/build/flow
SYNTH_RESULTS  = $(SYNTH_WORK)/results/asap7/cumbia_ofmt/base
SYNTH_NETLIST  = $(SYNTH_RESULTS)/1_2_yosys.v

# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN. The platform
# assigns DONT_USE_CELLS outright, so the whole list goes on the command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SYNTH_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SYNTH_ROOT)/flow/config.mk \
	WORK_HOME=$(SYNTH_WORK) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

SIGNATURE_FILES_synth = $(SYNTH_ROOT)/flow/config.mk $(SYNTH_ROOT)/flow/synth.mk \
                        $(SYNTH_ROOT)/flow/synth_names.tcl $(SYNTH_ROOT)/flow/synth_polarity.py \
                        $(sort $(wildcard $(SYNTH_ROOT)/rtl/*.sv))

.PHONY: synth clean-synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call signature,synth)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	$(SYNTH_ORFS) clean_synth
	$(SYNTH_ORFS) synth

clean-synth:
	$(SYNTH_ORFS) clean_synth
