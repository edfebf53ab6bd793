# HAND-OFF VIEWS
VIEWS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD  ?= $(VIEWS_ROOT)/build/flow
VIEWS_BUILD  = $(FLOW_BUILD)/views
MODEL_OUT   ?= $(VIEWS_ROOT)/build/checks/model

VIEWS_MODELS    = cumbia_ofmt_SS.lib cumbia_ofmt_SS_early.lib cumbia_ofmt_FF.lib cumbia_ofmt_FF_early.lib \
                  cumbia_ofmt_shift_SS.lib cumbia_ofmt_shift_SS_early.lib cumbia_ofmt_shift_FF.lib cumbia_ofmt_shift_FF_early.lib
VIEWS_COMMITTED = cumbia_ofmt.lef $(VIEWS_MODELS) cumbia_ofmt_func.sdc cumbia_ofmt_shift.sdc cumbia_ofmt_chains.txt
VIEWS_LINKED    = cumbia_ofmt.gds cumbia_ofmt.v cumbia_ofmt_SS.spef cumbia_ofmt_FF.spef

.PHONY: views check-model

# The final stage writes these beside its database and the FF model.
$(FLOW_BUILD)/final.lef $(FLOW_BUILD)/final_func.sdc $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final_SS.spef: $(FLOW_BUILD)/final.odb ;
$(FLOW_BUILD)/final_FF.spef: $(FLOW_BUILD)/final_FF.lib ;

# Design commit
# The header names the last commit that changed an input of a stage (the files
# that the stage signatures read), so that a commit of documents, checks or of
# the views themselves leaves the views unchanged. The file is rewritten only
# when the name changes.
DESIGN_INPUTS = $(patsubst $(VIEWS_ROOT)/%,%,$(filter $(VIEWS_ROOT)/%,$(sort \
                  $(foreach stage,$(patsubst SIGNATURE_FILES_%,%,$(filter SIGNATURE_FILES_%,$(.VARIABLES))),$(SIGNATURE_FILES_$(stage))))))

$(VIEWS_BUILD)/design_commit: FORCE
	@mkdir -p $(VIEWS_BUILD)
	@test -n "$(DESIGN_INPUTS)" || { echo "views: no stage inputs found"; exit 1; }
	@commit=$$(git -C $(VIEWS_ROOT) log -1 --format=%H -- $(DESIGN_INPUTS)); \
	test -n "$$commit" || { echo "views: no commit of the design found"; exit 1; }; \
	git -C $(VIEWS_ROOT) diff --quiet HEAD -- $(DESIGN_INPUTS) || commit="$$commit with local changes"; \
	echo "$$commit" > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# $(call view_copy,comment opening,comment closing)
define view_copy
	{ echo '$(1) Written by make views from design commit '"$$(cat $(VIEWS_BUILD)/design_commit)"'$(2)'; \
	  cat $<; } > $@.tmp && mv -f $@.tmp $@
endef

$(VIEWS_BUILD)/cumbia_ofmt.lef: $(FLOW_BUILD)/final.lef $(VIEWS_BUILD)/design_commit
	$(call view_copy,#,)

$(VIEWS_BUILD)/cumbia_ofmt_%.lib: $(FLOW_BUILD)/final_%.lib $(VIEWS_BUILD)/design_commit
	$(call view_copy,/*, */)

# write_sdc lists the macros' derates in no fixed order, so they are sorted.
$(VIEWS_BUILD)/cumbia_ofmt_%.sdc: $(FLOW_BUILD)/final_%.sdc $(VIEWS_BUILD)/design_commit $(VIEWS_ROOT)/scripts/sdc_order.py
	{ echo '# Written by make views from design commit '"$$(cat $(VIEWS_BUILD)/design_commit)"; \
	  $(PYTHON) $(VIEWS_ROOT)/scripts/sdc_order.py $<; } > $@.tmp && mv -f $@.tmp $@

# Scan chain list for the tester, from the chain trace of the scan-shift check
$(VIEWS_BUILD)/cumbia_ofmt_chains.txt: $(FLOW_BUILD)/final.odb $(VIEWS_BUILD)/design_commit $(VIEWS_ROOT)/scripts/scan_shift.tcl
	@rm -rf $(VIEWS_BUILD)/chains && mkdir -p $(VIEWS_BUILD)/chains
	SCAN_DB=$< SCAN_OUT=$(VIEWS_BUILD)/chains $(OPENROAD) -no_splash -exit $(VIEWS_ROOT)/scripts/scan_shift.tcl \
	  > $(VIEWS_BUILD)/chains/trace.log 2>&1 || { tail -20 $(VIEWS_BUILD)/chains/trace.log; exit 1; }
	@grep -q '^SCAN structure traced' $(VIEWS_BUILD)/chains/trace.log || { echo "views: chain trace did not finish"; exit 1; }
	{ echo '# Written by make views from design commit '"$$(cat $(VIEWS_BUILD)/design_commit)"; \
	  grep -v '^# Written by' $(VIEWS_BUILD)/chains/chain_list.txt; } > $@.tmp && mv -f $@.tmp $@

# Built only
$(VIEWS_BUILD)/cumbia_ofmt.gds: $(FLOW_BUILD)/final.gds
	ln -sf ../final.gds $@

$(VIEWS_BUILD)/cumbia_ofmt.v: $(FLOW_BUILD)/final.v
	ln -sf ../final.v $@

$(VIEWS_BUILD)/cumbia_ofmt_%.spef: $(FLOW_BUILD)/final_%.spef
	ln -sf ../final_$*.spef $@

# The committed copies are made equal to the built ones whatever their dates,
# because a checkout leaves the committed files newer.
views: $(addprefix $(VIEWS_BUILD)/,$(VIEWS_COMMITTED) $(VIEWS_LINKED))
	@mkdir -p $(VIEWS_ROOT)/views
	@for view in $(VIEWS_COMMITTED); do \
	  cmp -s $(VIEWS_BUILD)/$$view $(VIEWS_ROOT)/views/$$view || \
	  { cp $(VIEWS_BUILD)/$$view $(VIEWS_ROOT)/views/$$view && echo "views/$$view renewed"; }; \
	done

# LIBERTY MODEL AGAINST THE BLOCK
# No prerequisites, so that the check never starts a stage of the flow. It
# fails when a database, SPEF or model is missing.
check-model:
	FLOW_BUILD=$(FLOW_BUILD) MODEL_OUT=$(MODEL_OUT) $(VIEWS_ROOT)/scripts/check_model.sh
