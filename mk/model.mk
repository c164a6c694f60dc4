# Protocol models (Murphi, checked with rumur), run outside CI

MODEL_DIR := build/model
MODEL_NAMES ?= messages pipeline
MODEL_SECONDS := 300
RUMUR ?= rumur
MODEL_CC ?= gcc

.PHONY: model model-tools

model-tools:
	@command -v $(RUMUR) > /dev/null || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | model-tools $(MODEL_DIR)
	$(RUMUR) --quiet --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error or an unreached cover, and timeout
# gives 124 when a model runs past its limit.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name.verifier > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, ran past $(MODEL_SECONDS) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL after $$seconds s, see $$log"; \
	    grep -E 'failed|violated|not hit|deadlock' $$log | head -5; status=1; \
	  else \
	    echo "model $$name: pass, $$states, $$seconds s"; \
	  fi; \
	done; \
	exit $$status
