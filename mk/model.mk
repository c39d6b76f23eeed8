# Murphi models

MODEL_SOURCE ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODELS := exchange_messages lookup_pipeline

# Generate, compile and run one checker, failing on any error or time-out
define run_model
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $(1)"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_SOURCE)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: checking $(1) (at most $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	echo "model: $(1) ran $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model: $(1) timed out"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  sed -n '/error trace/,$$p' $(MODEL_BUILD)/$(1).log | head -200; \
	  echo "model: $(1) failed, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: model $(MODELS:%=model-%)

# Run the checkers one after the other to stay within the thread count
model:
	$(call run_model,exchange_messages)
	$(call run_model,lookup_pipeline)
	@echo "model: all models passed"

$(MODELS:%=model-%): model-%:
	$(call run_model,$*)
