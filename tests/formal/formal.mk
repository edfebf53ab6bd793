# FORMAL PROOFS
FORMAL_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FORMAL_BUILD     ?= $(FORMAL_ROOT)/build/formal
FORMAL_FRONT_END ?= $(FORMAL_ROOT)/rtl/front_end.sv
SBY              ?= sby

FORMAL_OUT = $(abspath $(FORMAL_BUILD))

.PHONY: formal-address

# Every task must end in PASS. The status files are read as well as the exit code, so that
# a task which never ran, crashed or timed out fails the target.
formal-address:
	@rm -rf $(FORMAL_OUT)/address_hold_prove $(FORMAL_OUT)/address_hold_cover
	@mkdir -p $(FORMAL_OUT)
	cd $(FORMAL_ROOT)/tests/formal && FORMAL_FRONT_END=$(abspath $(FORMAL_FRONT_END)) \
	  $(SBY) -f -j 2 --prefix $(FORMAL_OUT)/address_hold address_hold.sby > $(FORMAL_OUT)/address_hold.log 2>&1; \
	  status=$$?; grep -E '(summary|DONE)' $(FORMAL_OUT)/address_hold.log | grep -v Elapsed; \
	  for task in prove cover; do \
	    result=$$(cut -d' ' -f1 $(FORMAL_OUT)/address_hold_$$task/status 2>/dev/null); \
	    echo "formal-address $$task: $${result:-no result}"; \
	    [ "$$result" = PASS ] || status=1; \
	  done; \
	  exit $$status
