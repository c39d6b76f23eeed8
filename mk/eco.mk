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

.PHONY: eco-partition

eco-partition: views-partition-eco

ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Run a stage of an ECO in its own folder: eco_stage LEVEL FOLDER SCRIPT INPUT [SETTINGS]
define eco_stage
@echo "$(1): $(notdir $(3)) stage in $(notdir $(2))"
@DESIGN=$(1) BUILD_DIR=$(abspath $(2)) FLOW_DIR=$(abspath flow) NETLIST=$(2)/synth.v STAGE_INPUT=$(4) \
  FLOW_SDC=$(BUILD)/$(1)/flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  EXTRA_LEFS="$($(1)_eco_lefs)" EXTRA_LIBS="$($(1)_eco_libs)" PNR_THREADS=$(PNR_THREADS) $(5) \
  $(call run_pnr,flow/$(3).tcl,$(2)/$(notdir $(3)).log)
@if grep -E "$(PNR_LOG_FAILURES)" $(2)/$(notdir $(3)).log; then \
  echo "$(3): the constraints name objects that do not exist"; exit 1; fi
endef

# Find the changed registers and write their cones as database edits
$(PARTITION_ECO)/edits.inputs: $(PARTITION_ECO)/synth.v FORCE
	$(call stamp,$< $(BUILD)/port_partition/synth.v $(BUILD)/port_partition/final.v scripts/eco_cones.py)

$(PARTITION_ECO)/edits.tcl: $(PARTITION_ECO)/edits.inputs
	@python3 scripts/eco_cones.py --released $(BUILD)/port_partition/synth.v --patched $(PARTITION_ECO)/synth.v \
	  --base $(BUILD)/port_partition/final.v --liberty $(ECO_LIBERTY) --tcl $@ --report $(PARTITION_ECO)/cones.rpt

# Edit, place, repair and route the released database
$(PARTITION_ECO)/eco.inputs: $(PARTITION_ECO)/edits.tcl $(BUILD)/port_partition/final.odb FORCE
	$(call stamp,$(PARTITION_ECO)/edits.tcl $(BUILD)/port_partition/final.odb $(BUILD)/port_partition/flow.sdc $(FLOW_COMMON) flow/eco.tcl flow/port_partition/setup.tcl \
	  flow/port_partition/eco.tcl,$(FLOW_CORNERS))

$(PARTITION_ECO)/eco.odb: $(PARTITION_ECO)/eco.inputs
	$(call eco_stage,port_partition,$(PARTITION_ECO),port_partition/eco,$(BUILD)/port_partition/final.odb,\
	  ECO_EDITS=$(PARTITION_ECO)/edits.tcl CORNERS="$(FLOW_CORNERS)")

# Final database, netlist and parasitics, as the release's
$(PARTITION_ECO)/final.inputs: $(PARTITION_ECO)/eco.odb FORCE
	$(call stamp,$< $(BUILD)/port_partition/flow.sdc $(FLOW_COMMON) flow/final.tcl,$(FLOW_CORNERS))

$(PARTITION_ECO)/final.odb $(PARTITION_ECO)/final.def $(PARTITION_ECO)/final.spef &: $(PARTITION_ECO)/final.inputs
	$(call eco_stage,port_partition,$(PARTITION_ECO),final,$(PARTITION_ECO)/eco.odb,CORNERS="$(FLOW_CORNERS)")

# GDS and the views that the top's ECO reads, one corner to a session
$(PARTITION_ECO)/gds.inputs: $(PARTITION_ECO)/final.def FORCE
	$(call stamp,$< $(GDS_SCRIPT) $(CELL_GDS))

$(PARTITION_ECO)/port_partition.gds: $(PARTITION_ECO)/gds.inputs
	@echo "port_partition: GDS of the ECO"
	@$(PYTHON_EXE) $(GDS_SCRIPT) --def $(PARTITION_ECO)/final.def --out $@ --map $(GDS_MAP) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef)) --gds $(CELL_GDS) \
	  --allow-empty 'RM_IHPSG13_.P_BITKIT_.*' > $(PARTITION_ECO)/gds.log 2>&1 || { tail -20 $(PARTITION_ECO)/gds.log; exit 1; }
	@tail -3 $(PARTITION_ECO)/gds.log

$(PARTITION_ECO)/abstract.inputs: $(PARTITION_ECO)/final.odb $(BUILD)/port_partition/views.sdc FORCE
	$(call stamp,$< $(PARTITION_ECO)/final.spef $(BUILD)/port_partition/views.sdc $(FLOW_COMMON) flow/abstract.tcl)

$(PARTITION_ECO)/port_partition.lef $(PARTITION_ECO)/port_partition_slow.lib &: $(PARTITION_ECO)/abstract.inputs
	$(call eco_stage,port_partition,$(PARTITION_ECO),abstract,$(PARTITION_ECO)/final.odb,LIB_CORNER=slow \
	  VIEWS_SDC=$(BUILD)/port_partition/views.sdc VIEWS_SPEF=$(PARTITION_ECO)/final.spef)

$(PARTITION_ECO)/port_partition_typ.lib $(PARTITION_ECO)/port_partition_fast.lib: $(PARTITION_ECO)/port_partition_%.lib: \
  $(PARTITION_ECO)/abstract.inputs
	$(call eco_stage,port_partition,$(PARTITION_ECO),abstract,$(PARTITION_ECO)/final.odb,LIB_CORNER=$* \
	  VIEWS_SDC=$(BUILD)/port_partition/views.sdc VIEWS_SPEF=$(PARTITION_ECO)/final.spef)

.PHONY: views-partition-eco
views-partition-eco: $(PARTITION_ECO)/port_partition.gds $(PARTITION_ECO)/port_partition.lef \
  $(foreach corner,slow typ fast,$(PARTITION_ECO)/port_partition_$(corner).lib)
