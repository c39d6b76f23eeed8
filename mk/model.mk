# Murphi models

MODEL_SOURCE ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODELS := exchange_messages lookup_pipeline

# Generate, compile and run one checker, failing on any error or time-out. The checker itself fails when a
# cover is never reached. Arguments: label, source folder, build folder, model name.
define run_model
	@mkdir -p $(3)
	@echo "model: $(1) $(4): generating from $(2)"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --output $(3)/$(4).c $(2)/$(4).m
	cc -O2 -mcx16 -o $(3)/$(4) $(3)/$(4).c -lpthread
	@echo "model: $(1) $(4): checking (at most $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(3)/$(4) > $(3)/$(4).log 2>&1; \
	status=$$?; \
	echo "model: $(1) $(4): ran $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -A2 'State Space Explored' $(3)/$(4).log | tail -1; \
	grep 'cover "' $(3)/$(4).log || true; \
	if [ $$status -eq 124 ]; then echo "model: $(1) $(4): timed out"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(3)/$(4).log; then \
	  sed -n '/error trace/,$$p' $(3)/$(4).log | head -200; \
	  echo "model: $(1) $(4): failed, see $(3)/$(4).log"; exit 1; \
	fi
endef

.PHONY: model $(MODELS:%=model-%)

# Run the checkers one after the other to stay within the thread count
model:
	$(call run_model,release,$(MODEL_SOURCE),$(MODEL_BUILD),exchange_messages)
	$(call run_model,release,$(MODEL_SOURCE),$(MODEL_BUILD),lookup_pipeline)
	@echo "model: all models passed"

$(MODELS:%=model-%): model-%:
	$(call run_model,release,$(MODEL_SOURCE),$(MODEL_BUILD),$*)
