# Release 1.1 ECO

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model designs design.json

.PHONY: eco-source

# Copy the released sources and apply the ECO's patches in order; a patch that does not apply stops here
eco-source: $(ECO_SOURCE)/design.json

$(ECO)/source.inputs: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) scripts/eco_design.py)

$(ECO_SOURCE)/design.json: $(ECO)/source.inputs
	@echo "eco: patching a copy of $(ECO_COPIED)"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch --forward -s < $$patch || { echo "eco: $$patch failed"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(ECO_SOURCE)/designs/port_partition.json $(ECO_SOURCE) \
	  $(ECO_SOURCE)/designs/port_partition.eco.json
	@python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $(ECO_SOURCE)/design.eco.json

# ----------------------------------------------------------------------------------------------------------------
# port partition ECO, on the routed 1.0 database

PARTITION_ECO := $(BUILD)/port_partition_eco
eco_design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: synth-partition-eco

synth-partition-eco: $(PARTITION_ECO)/synth.v

# Synthesize the patched RTL as the release's synthesis does; its registers keep their names
$(PARTITION_ECO)/synth.inputs: $(ECO_SOURCE)/design.json $(BUILD)/port_partition/flow.sdc FORCE
	$(call stamp,$(ECO)/source.inputs $(BUILD)/port_partition/flow.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_THREADS))

$(PARTITION_ECO)/synth.v: $(PARTITION_ECO)/synth.inputs
	$(call run_synth,port_partition_eco,port_partition,$(call eco_design_files,$(ECO_SOURCE)/designs/port_partition.eco.json),$(BUILD)/port_partition/flow.sdc,)
