FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
SIGNOFF   ?= signoff
CONFIG    := signoff/cumbia_ofmt.toml
JOBS      ?= 8

export FLOW_HOME

FLOW_BUILD := $(CURDIR)/build/flow

.PHONY: all cases model-test polarity-test lint bench function fairness frame-timing mutant-survivors early check ci signoff clean

all: detail_place

include flow/signature.mk
include flow/synth.mk
include flow/stages.mk
include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include tests/formal/formal.mk

# MODEL AND CASES
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

cases-check: cases
	git diff --exit-code -- tests/cases

# SYNTHESIS
polarity-test:
	$(PYTHON) tests/synth_polarity/test_polarity.py

# RTL
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall --top-module cumbia_ofmt $(RTL_FILES) rtl/models/*.v tb/models/kit_cells.sv tb/lint.vlt

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# The twelve runs again with the banks' fairness check, which reads the write arbiters inside the block.
fairness:
	scripts/bank_fairness.sh

# Rewrites tests/timing/frames.txt, the bench's table of frame timing, from the RTL.
frame-timing:
	scripts/frame_timing.sh

# Survivors of the mutants check that are argued equivalent: each is simulated in every run and
# its block outputs compared with the RTL's on every clk_mem edge.
mutant-survivors:
	NUM_CORES=4 tests/mutants/compare.sh barrier_bank3
	NUM_CORES=4 tests/mutants/compare.sh formatter_quiet

early: detail_place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/7_detail_place.odb --out build/signoff/early -j $(JOBS)

# The whole sign-off: the command, then the project's own checks on the final database.
# The stages up to the touch-up route run one at a time. The final stage's sessions (GDS, shift
# SDC and four model sessions of about 15 minutes) run four at once.
signoff:
	$(MAKE) $(FLOW_BUILD)/12_touch.odb
	$(MAKE) -j 4 final
	$(MAKE) views
	$(SIGNOFF) run $(CONFIG) -j $(JOBS); status=$$?; \
	$(MAKE) -k checks check_floorplan SCAN_DB=$(FLOW_BUILD)/final.odb CLOCK_DB=$(FLOW_BUILD)/final.odb \
	  CLOCK_SPEF_SS=$(FLOW_BUILD)/final_SS.spef CLOCK_SPEF_FF=$(FLOW_BUILD)/final_FF.spef \
	  FIGURES_DB=$(FLOW_BUILD)/final.odb || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
