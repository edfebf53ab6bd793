# CLOCK TREE, ROUTING AND FINAL VIEWS
BACKEND_DEPS = $(STAGES_ROOT)/flow/backend_common.tcl $(STAGE_DEPS)

SIGNATURE_FILES_cts   = $(STAGES_ROOT)/flow/cts.tcl $(STAGES_ROOT)/flow/scan_reorder.tcl $(BACKEND_DEPS)
SIGNATURE_FILES_route = $(STAGES_ROOT)/flow/route.tcl $(BACKEND_DEPS)
SIGNATURE_FILES_eco   = $(STAGES_ROOT)/flow/eco.tcl $(STAGES_ROOT)/flow/extract.tcl \
                        $(STAGES_ROOT)/flow/parasitics.tcl $(BACKEND_DEPS) \
                        $(STAGES_ROOT)/constraints/cumbia_ofmt_shift.sdc
SIGNATURE_FILES_extract = $(STAGES_ROOT)/flow/extract.tcl $(STAGES_ROOT)/flow/parasitics.tcl $(BACKEND_DEPS)
SIGNATURE_FILES_final = $(STAGES_ROOT)/flow/final.tcl $(STAGES_ROOT)/flow/model_arcs.tcl $(STAGES_ROOT)/flow/parasitics.tcl \
                        $(BACKEND_DEPS) $(STAGES_ROOT)/constraints/cumbia_ofmt_shift.sdc

# Each stage log ends with its run time and peak memory.
# $(call run_backend,script,log name,extra environment)
define run_backend
	@mkdir -p $(FLOW_BUILD)/logs
	cd $(FLOW_BUILD) && env $(STAGE_ENV) $(3) /usr/bin/time -f 'STAGE $(2): %e s, peak memory %M kB' \
	  $(OPENROAD) -no_splash -exit $(STAGES_ROOT)/flow/$(1) \
	  > $(FLOW_BUILD)/logs/$(2).log 2>&1 || { tail -40 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
endef

# Clock trees, then setup at SS and hold at FF in sessions of their own
$(FLOW_BUILD)/8_1_cts_tree.odb: $(call signature,cts) $(FLOW_BUILD)/7_detail_place.odb
	$(call run_backend,cts.tcl,8_1_cts_tree,CTS_STEP=tree)

# Scan chains reordered by clock leaf, judged at FF where hold is repaired
$(FLOW_BUILD)/8_1_cts_scan.odb: $(call signature,cts) $(FLOW_BUILD)/8_1_cts_tree.odb
	$(call run_backend,scan_reorder.tcl,8_1_cts_scan,FLOW_CORNER=FF)

$(FLOW_BUILD)/8_2_cts_setup.odb: $(call signature,cts) $(FLOW_BUILD)/8_1_cts_scan.odb
	$(call run_backend,cts.tcl,8_2_cts_setup,CTS_STEP=setup FLOW_CORNER=SS)

$(FLOW_BUILD)/8_cts.odb: $(call signature,cts) $(FLOW_BUILD)/8_2_cts_setup.odb
	$(call run_backend,cts.tcl,8_3_cts_hold,CTS_STEP=hold FLOW_CORNER=FF)

$(FLOW_BUILD)/reports/clock_tree_%.txt: $(FLOW_BUILD)/8_cts.odb
	$(call run_backend,cts.tcl,8_4_cts_report_$*,CTS_STEP=report FLOW_CORNER=$*)

# Routing
$(FLOW_BUILD)/9_groute.odb: $(call signature,route) $(FLOW_BUILD)/8_cts.odb
	$(call run_backend,route.tcl,9_groute,ROUTE_STEP=global NUM_CORES=8)

# Pin access and detailed routing are most of the run time. Detailed
# routing takes about 30 GB on 8 threads and runs alone on 12. The router's
# result depends on the thread count, so it is pinned here.
$(FLOW_BUILD)/10_route.odb: $(call signature,route) $(FLOW_BUILD)/9_groute.odb
	$(call run_backend,route.tcl,10_route,ROUTE_STEP=detail NUM_CORES=12)

# ECO on the routed database: setup and hold at SS, hold at FF and hold in
# shift mode at FF, each repairing slew and capacitance first, on the routed
# wires' SPEF. The changed nets are then routed (about 30 GB on 12 threads,
# so it runs alone).
$(FLOW_BUILD)/10_route.spef: $(call signature,extract) $(FLOW_BUILD)/10_route.odb
	$(call run_backend,extract.tcl,10_route_extract,EXTRACT_STAGE=10_route)

$(FLOW_BUILD)/11_1_eco_setup.odb: $(call signature,eco) $(FLOW_BUILD)/10_route.spef
	$(call run_backend,eco.tcl,11_1_eco_setup,ECO_STEP=setup FLOW_CORNER=SS)

$(FLOW_BUILD)/11_2_eco_hold.odb: $(call signature,eco) $(FLOW_BUILD)/11_1_eco_setup.odb
	$(call run_backend,eco.tcl,11_2_eco_hold,ECO_STEP=hold FLOW_CORNER=FF)

$(FLOW_BUILD)/11_3_eco_shift.odb: $(call signature,eco) $(FLOW_BUILD)/11_2_eco_hold.odb
	$(call run_backend,eco.tcl,11_3_eco_shift,ECO_STEP=shift FLOW_CORNER=FF \
	  FLOW_SDC=$(STAGES_ROOT)/constraints/cumbia_ofmt_shift.sdc)

# The route of the changed nets runs again when the router stops on a pin
# without an access point (DRT-1231), with that pin's net routed too; each
# attempt keeps its log (11_4_eco_route.log, then _2 to _5). full_4 and
# full_4b each stopped on the same two pins and converged in the third.
# $(call eco_route,step,log stem,file of unaccessed pins,file it starts from)
ECO_ROUTE_ATTEMPTS = 5
define eco_route
	@mkdir -p $(FLOW_BUILD)/logs
	@rm -f $(FLOW_BUILD)/$(3)
	@$(if $(4),cat $(FLOW_BUILD)/$(4) > $(FLOW_BUILD)/$(3) 2> /dev/null || true,true)
	@cd $(FLOW_BUILD) && for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(FLOW_BUILD)/logs/$(2)$$([ $$attempt = 1 ] || echo _$$attempt).log; \
	  echo "ECO route, attempt $$attempt: $$log"; \
	  env $(STAGE_ENV) ECO_STEP=$(1) NUM_CORES=12 /usr/bin/time -f "STAGE $(2): %e s, peak memory %M kB" \
	    $(OPENROAD) -no_splash -exit $(STAGES_ROOT)/flow/eco.tcl > $$log 2>&1 && exit 0; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
	  if [ -z "$$pins" ]; then tail -40 $$log; exit 1; fi; \
	  echo "ECO route, attempt $$attempt: DRT-1231 on $$pins"; \
	  printf '%s\n' "$$pins" >> $(FLOW_BUILD)/$(3); \
	done; \
	echo "ECO route: DRT-1231 in each of $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
endef

$(FLOW_BUILD)/11_eco.odb: $(call signature,eco) $(FLOW_BUILD)/11_3_eco_shift.odb
	$(call eco_route,route,11_4_eco_route,11_eco_unaccessed.txt)

# Touch-up rounds on the routed ECO's own SPEF, and a route of what they
# change. Each round and the route pass the database on unchanged when
# nothing fails. The touch-up route starts with the nets of the pins that
# stopped the ECO route routed as well, since every ECO route of this layout
# stopped on the same two.
$(FLOW_BUILD)/11_eco.spef: $(call signature,extract) $(FLOW_BUILD)/11_eco.odb
	$(call run_backend,extract.tcl,11_eco_extract,EXTRACT_STAGE=11_eco)

$(FLOW_BUILD)/12_1_touch_setup.odb: $(call signature,eco) $(FLOW_BUILD)/11_eco.spef
	$(call run_backend,eco.tcl,12_1_touch_setup,ECO_STEP=touch_setup FLOW_CORNER=SS)

$(FLOW_BUILD)/12_2_touch_hold.odb: $(call signature,eco) $(FLOW_BUILD)/12_1_touch_setup.odb
	$(call run_backend,eco.tcl,12_2_touch_hold,ECO_STEP=touch_hold FLOW_CORNER=FF)

$(FLOW_BUILD)/12_3_touch_shift.odb: $(call signature,eco) $(FLOW_BUILD)/12_2_touch_hold.odb
	$(call run_backend,eco.tcl,12_3_touch_shift,ECO_STEP=touch_shift FLOW_CORNER=FF \
	  FLOW_SDC=$(STAGES_ROOT)/constraints/cumbia_ofmt_shift.sdc)

$(FLOW_BUILD)/12_touch.odb: $(call signature,eco) $(FLOW_BUILD)/12_3_touch_shift.odb
	$(call eco_route,touch_route,12_4_touch_route,12_touch_unaccessed.txt,11_eco_unaccessed.txt)

# Final views
$(FLOW_BUILD)/final.odb: $(call signature,final) $(FLOW_BUILD)/12_touch.odb
	$(call run_backend,final.tcl,11_final,FINAL_STEP=views FLOW_CORNER=SS)

# Liberty models, a late and an early library from each session
$(FLOW_BUILD)/final_%.lib: $(call signature,final) $(FLOW_BUILD)/final.odb
	$(call run_backend,final.tcl,11_final_model_$*,FINAL_STEP=model FLOW_CORNER=$*)

$(FLOW_BUILD)/final_%_early.lib: $(FLOW_BUILD)/final_%.lib ;

# The shift sessions read the SPEF of the func session at their corner.
$(FLOW_BUILD)/final_shift_SS.lib: $(call signature,final) $(FLOW_BUILD)/final_SS.lib
	$(call run_backend,final.tcl,11_final_model_shift_SS,FINAL_STEP=model MODEL_MODE=shift FLOW_CORNER=SS)

$(FLOW_BUILD)/final_shift_FF.lib: $(call signature,final) $(FLOW_BUILD)/final_FF.lib
	$(call run_backend,final.tcl,11_final_model_shift_FF,FINAL_STEP=model MODEL_MODE=shift FLOW_CORNER=FF)

$(FLOW_BUILD)/final_shift.sdc: $(call signature,final) $(FLOW_BUILD)/final.odb
	$(call run_backend,final.tcl,11_final_shift,FINAL_STEP=shift FLOW_CORNER=SS)

$(FLOW_BUILD)/final.gds: $(call signature,final) $(FLOW_BUILD)/final.odb
	$(call run_backend,final.tcl,11_final_gds,FINAL_STEP=gds)

.PHONY: cts clock_tree_reports route eco final clean_backend
cts: $(FLOW_BUILD)/8_cts.odb
clock_tree_reports: $(FLOW_BUILD)/reports/clock_tree_SS.txt $(FLOW_BUILD)/reports/clock_tree_FF.txt
route: $(FLOW_BUILD)/10_route.odb
eco: $(FLOW_BUILD)/12_touch.odb
final: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final_SS.lib $(FLOW_BUILD)/final_FF.lib \
       $(FLOW_BUILD)/final_shift_SS.lib $(FLOW_BUILD)/final_shift_FF.lib \
       $(FLOW_BUILD)/final_shift.sdc clock_tree_reports

clean_backend:
	rm -f $(FLOW_BUILD)/[89]_*.odb $(FLOW_BUILD)/1[01]_*.odb $(FLOW_BUILD)/10_*.spef $(FLOW_BUILD)/final*
