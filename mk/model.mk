# Murphi models

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -O2 -mcx16

# Generate, compile and run one checker: name, source, deadlock mode
define model_check
	rumur --quiet --threads 1 --deadlock-detection $(3) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log; \
	  echo $$? > $(MODEL_BUILD)/$(1).status
	@if [ "$$(cat $(MODEL_BUILD)/$(1).status)" = 124 ]; then \
	  echo "model: $(1) timed out after $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi
endef

# Run a model as written, which must pass
define model_pass
	@echo "model: checking $(1)"
	$(call model_check,$(1),$(MODEL_DIR)/$(1).m,$(2))
	@if [ "$$(cat $(MODEL_BUILD)/$(1).status)" != 0 ] \
	    || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -A1 'error trace for\|violated' $(MODEL_BUILD)/$(1).log >&2; \
	  echo "model: $(1) failed, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; fi
	@echo "model: $(1) passed,$$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1)"
endef

# Run a copy with one rule broken, which must fail on the named property
define model_broken
	@echo "model: checking $(1) with BROKEN_RULE $(2), expecting: $(4)"
	sed 's/^  BROKEN_RULE: 0;/  BROKEN_RULE: $(2);/' $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(1)_broken$(2).m
	@grep -q '^  BROKEN_RULE: $(2);' $(MODEL_BUILD)/$(1)_broken$(2).m || { \
	  echo "model: no BROKEN_RULE constant in $(MODEL_DIR)/$(1).m" >&2; exit 1; }
	$(call model_check,$(1)_broken$(2),$(MODEL_BUILD)/$(1)_broken$(2).m,$(3))
	@if [ "$$(cat $(MODEL_BUILD)/$(1)_broken$(2).status)" = 0 ] \
	    || ! grep -q -F '$(4)' $(MODEL_BUILD)/$(1)_broken$(2).log; then \
	  echo "model: $(1) with BROKEN_RULE $(2) did not fail on: $(4)" >&2; exit 1; fi
	@echo "model: $(1) with BROKEN_RULE $(2) failed as expected"
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { \
	  echo "model: rumur is not installed (Debian package rumur); nothing was checked" >&2; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout is not installed" >&2; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(call model_pass,buffers,stuttering)
	$(call model_pass,merge,off)
	$(call model_pass,queues,off)
	$(call model_broken,buffers,1,stuttering,read pointer never passes write pointer)
	$(call model_broken,buffers,2,stuttering,no torn pointer used)
	$(call model_broken,buffers,3,stuttering,no torn pointer used)
	$(call model_broken,buffers,4,stuttering,no torn pointer used)
	$(call model_broken,buffers,5,stuttering,deadlock)
	$(call model_broken,buffers,6,stuttering,word lost or out of order)
	$(call model_broken,buffers,7,stuttering,deadlock)
	$(call model_broken,merge,1,off,read pointer never passes write pointer)
	$(call model_broken,merge,2,off,word read from an empty entry)
	$(call model_broken,merge,3,off,requesting port not granted within the bound)
	$(call model_broken,merge,4,off,every word reaches the log after writes end)
	$(call model_broken,queues,1,off,two words for one link in a cycle)
	$(call model_broken,queues,2,off,word not written exactly once into its own slot)
	$(call model_broken,queues,3,off,queue holds more than its slots)
	$(call model_broken,queues,4,off,two operations on one bank)
	$(call model_broken,queues,5,off,distributor word held back more than one cycle)
	$(call model_broken,queues,6,off,two operations on one bank)
	$(call model_broken,queues,7,off,word read before its write)
	$(call model_broken,queues,8,off,word not written exactly once into its own slot)
	$(call model_broken,queues,9,off,distributor word held back more than one cycle)
	@echo "model: all checks passed"
