# Murphi models of the event path, checked with rumur outside CI

MODEL_SOURCE ?= model
MODEL_BUILD ?= build/model
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?= 4

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

MODELS := event_messages drain_fifo_pipeline

.PHONY: model

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Every model runs even when an earlier one fails. A verifier that is cut off
# by the time limit counts as a failure.
model: $(MODELS:%=$(MODEL_BUILD)/%)
	@failed=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  explored=$$(grep -E 'states, .* rules fired' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL $$name: not finished in $(MODEL_TIME_LIMIT) s ($$log)"; \
	    failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "FAIL $$name: $$(grep -m 1 -E 'failed|violated|deadlock' $$log | sed 's/^[[:space:]]*//') ($$log)"; \
	    failed=1; \
	  else \
	    echo "PASS $$name: $$explored"; \
	  fi; \
	done; \
	exit $$failed
