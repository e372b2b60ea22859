# Murphi protocol models, run by 'make model' outside CI

MODEL_DIR := $(ODTU_SRC)/model
MODEL_BUILD := build/model
MODEL_NAMES := arbiter store
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_SOURCES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

.PHONY: model
model: $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep 'rules fired' $(MODEL_BUILD)/$$name.log | tail -1; \
	  else \
	    tail -40 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name failed, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

# Every cycle fires a rule, so an idle cycle would look like a stutter deadlock.
# Deadlock is checked by the liveness properties instead.
$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread
