# Murphi models of the recall protocol, run outside CI with rumur

MODEL_BUILD := build/model
MODEL_NAMES := recall_messages recall_pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --deadlock-detection stuck --threads $(MODEL_THREADS) --colour off
MODEL_CC := cc -O2 -mcx16

# Edit applied to both models before they are compiled (empty by default)
MODEL_SED :=

.PHONY: model model-broken

model:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  sed -e '$(MODEL_SED)' model/$$name.m > $(MODEL_BUILD)/$$name.m || exit 1; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -A3 "error trace for\|Status" $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name FAILED, trace in $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || { echo "model $$name gave no result"; exit 1; }; \
	  grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" $(MODEL_BUILD)/$$name.log; \
	done

# The model target must fail when the core accepts a tracked-word write to an outstanding ONU
model-broken:
	@if $(MAKE) --no-print-directory -f model/model.mk model \
	    MODEL_SED='s/if Outstanding(onu) | (!buffer\[onu\].valid/if (!buffer[onu].valid/'; then \
	  echo "broken model passed"; exit 1; \
	fi
	@grep -q "from an old or foreign tracked word" $(MODEL_BUILD)/recall_messages.log
	@echo "broken model failed as expected"
