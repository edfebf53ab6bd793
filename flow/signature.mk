# CONTENT SIGNATURES
# A stage reruns when the content of its inputs changes, not their dates, so a
# fresh checkout over a kept build folder does not redo hours of work.
# $(call signature,NAME,FILES) names a file whose date moves only when the
# contents of FILES (or the list itself) change.
SIGNATURE_DIR = $(FLOW_BUILD)/signatures

signature = $(SIGNATURE_DIR)/$(1).sha

$(SIGNATURE_DIR)/%.sha: FORCE
	@mkdir -p $(SIGNATURE_DIR)
	@new=$@.$$$$$$$$; \
	{ echo '$(subst $(CURDIR)/,,$(SIGNATURE_FILES_$*))'; cat $(SIGNATURE_FILES_$*); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "inputs of $* changed"; fi

.PHONY: FORCE
FORCE:
