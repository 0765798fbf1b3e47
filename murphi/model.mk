BUILD ?= build
MODEL_DIR := $(BUILD)/murphi
MODELS := receive pipeline crossing
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PRECIOUS: $(MODEL_DIR)/%.c

$(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# every model runs even after one fails; a violation, a cover point never
# reached, a time-out or a missing summary fails the target
.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@failed=""; \
	for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "$$name: pass in $$seconds s,$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$log)"; \
	  else \
	    failed="$$failed $$name"; \
	    echo "$$name: FAIL (exit $$status) after $$seconds s, see $$log"; \
	    grep -E 'failed|violated|not hit' $$log | sed 's/^[[:space:]]*/  /'; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "models failed:$$failed"; exit 1; }
