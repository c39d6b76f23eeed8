# Release 1.2 ECO: the SRAMs' pins observed and their read data set by scan in test modes

DFT := $(BUILD)/eco_dft
DFT_SOURCE := $(DFT)/source
DFT_PATCHES := $(sort $(wildcard eco/dft/*.patch))

.PHONY: dft-source

# Copy the 1.1 sources as the ECO of release 1.1 patched them, then apply this ECO's patches
dft-source: $(DFT_SOURCE)/design.json

$(DFT)/source.inputs: $(ECO_SOURCE)/design.json FORCE
	$(call stamp,$(ECO)/source.inputs $(DFT_PATCHES) scripts/eco_design.py)

$(DFT_SOURCE)/design.json: $(DFT)/source.inputs
	@echo "eco-dft: patching a copy of the 1.1 sources"
	@rm -rf $(DFT_SOURCE) && mkdir -p $(DFT_SOURCE)
	@cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(DFT_SOURCE)/
	@rm -f $(DFT_SOURCE)/design.eco.json $(DFT_SOURCE)/designs/port_partition.eco.json
	@for patch in $(DFT_PATCHES); do \
	  echo "eco-dft: applying $$patch"; \
	  patch -p1 -d $(DFT_SOURCE) --no-backup-if-mismatch --forward -s < $$patch || { echo "eco-dft: $$patch failed"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(DFT_SOURCE)/designs/port_partition.json $(DFT_SOURCE) \
	  $(DFT_SOURCE)/designs/port_partition.dft.json
	@python3 scripts/eco_design.py $(DFT_SOURCE)/design.json $(DFT_SOURCE) $(DFT_SOURCE)/design.dft.json

# Run a stage of this ECO in its own folder: dft_stage LEVEL FOLDER SCRIPT INPUT [SETTINGS]
define dft_stage
@echo "$(1): $(notdir $(3)) stage in $(notdir $(2))"
@DESIGN=$(1) BUILD_DIR=$(abspath $(2)) FLOW_DIR=$(abspath flow) NETLIST=$(2)/synth.v STAGE_INPUT=$(4) \
  FLOW_SDC=$(BUILD)/$(1)/flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  EXTRA_LEFS="$($(1)_dft_lefs)" EXTRA_LIBS="$($(1)_dft_libs)" PNR_THREADS=$(PNR_THREADS) \
  $(5) \
  $(call run_pnr,flow/$(3).tcl,$(2)/$(notdir $(3)).log)
@if grep -E "$(PNR_LOG_FAILURES)" $(2)/$(notdir $(3)).log; then \
  echo "$(3): the constraints name objects that do not exist"; exit 1; fi
endef

# ----------------------------------------------------------------------------------------------------------------
# port partition, on the routed database of release 1.1

PARTITION_DFT := $(BUILD)/port_partition_dft

.PHONY: synth-partition-dft eco-dft-partition views-partition-dft

synth-partition-dft: $(PARTITION_DFT)/synth.v

# Synthesis depends on the patched RTL only, so a change of the bench patch leaves the layout as it is
$(PARTITION_DFT)/synth.inputs: $(DFT_SOURCE)/design.json $(BUILD)/port_partition/flow.sdc FORCE
	$(call stamp,$(call eco_design_files,$(DFT_SOURCE)/designs/port_partition.dft.json) $(BUILD)/port_partition/flow.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_THREADS))

$(PARTITION_DFT)/synth.v: $(PARTITION_DFT)/synth.inputs
	$(call run_synth,port_partition_dft,port_partition,$(call eco_design_files,$(DFT_SOURCE)/designs/port_partition.dft.json),$(BUILD)/port_partition/flow.sdc,)

# The cones that differ from the 1.1 layout's netlist, as edits of its database. The layout's own netlist is the
# reference, because its internal nets keep the names of the 1.0 synthesis, not those of any later one.
PARTITION_DFT_CONES := --released-layout --tap-macro-pins

$(PARTITION_DFT)/edits.inputs: $(PARTITION_DFT)/synth.v $(PARTITION_ECO)/final.v FORCE
	$(call stamp,$< $(PARTITION_ECO)/final.v scripts/eco_cones.py,$(PARTITION_DFT_CONES))

$(PARTITION_DFT)/edits.tcl: $(PARTITION_DFT)/edits.inputs
	@python3 scripts/eco_cones.py --released $(PARTITION_ECO)/final.v $(PARTITION_DFT_CONES) --patched $(PARTITION_DFT)/synth.v \
	  --base $(PARTITION_ECO)/final.v --liberty $(ECO_LIBERTY) --tcl $@ --report $(PARTITION_DFT)/cones.rpt \
	  --prefix dft_

$(PARTITION_DFT)/eco.inputs: $(PARTITION_DFT)/edits.tcl $(PARTITION_ECO)/final.odb FORCE
	$(call stamp,$(PARTITION_DFT)/edits.tcl $(PARTITION_ECO)/final.odb $(BUILD)/port_partition/flow.sdc $(FLOW_COMMON) \
	  flow/eco.tcl flow/eco_dft.tcl scripts/scale_spef.py flow/port_partition/setup.tcl flow/port_partition/eco_dft.tcl,$(FLOW_CORNERS))

$(PARTITION_DFT)/eco.odb: $(PARTITION_DFT)/eco.inputs
	$(call dft_stage,port_partition,$(PARTITION_DFT),port_partition/eco_dft,$(PARTITION_ECO)/final.odb,\
	  ECO_EDITS=$(PARTITION_DFT)/edits.tcl CORNERS="$(FLOW_CORNERS)")

$(PARTITION_DFT)/final.inputs: $(PARTITION_DFT)/eco.odb FORCE
	$(call stamp,$< $(BUILD)/port_partition/flow.sdc $(FLOW_COMMON) flow/final.tcl,$(FLOW_CORNERS))

$(PARTITION_DFT)/final.odb $(PARTITION_DFT)/final.def $(PARTITION_DFT)/final.spef &: $(PARTITION_DFT)/final.inputs
	$(call dft_stage,port_partition,$(PARTITION_DFT),final,$(PARTITION_DFT)/eco.odb,CORNERS="$(FLOW_CORNERS)")

$(PARTITION_DFT)/gds.inputs: $(PARTITION_DFT)/final.def FORCE
	$(call stamp,$< $(GDS_SCRIPT) $(CELL_GDS))

$(PARTITION_DFT)/port_partition.gds: $(PARTITION_DFT)/gds.inputs
	@echo "port_partition: GDS of the DFT ECO"
	@$(PYTHON_EXE) $(GDS_SCRIPT) --def $(PARTITION_DFT)/final.def --out $@ --map $(GDS_MAP) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef)) --gds $(CELL_GDS) \
	  --allow-empty 'RM_IHPSG13_.P_BITKIT_.*' > $(PARTITION_DFT)/gds.log 2>&1 || { tail -20 $(PARTITION_DFT)/gds.log; exit 1; }
	@tail -3 $(PARTITION_DFT)/gds.log

$(PARTITION_DFT)/abstract.inputs: $(PARTITION_DFT)/final.odb $(BUILD)/port_partition/views.sdc FORCE
	$(call stamp,$< $(PARTITION_DFT)/final.spef $(BUILD)/port_partition/views.sdc $(FLOW_COMMON) flow/abstract.tcl)

$(PARTITION_DFT)/port_partition.lef $(PARTITION_DFT)/port_partition_slow.lib &: $(PARTITION_DFT)/abstract.inputs
	$(call dft_stage,port_partition,$(PARTITION_DFT),abstract,$(PARTITION_DFT)/final.odb,LIB_CORNER=slow \
	  VIEWS_SDC=$(BUILD)/port_partition/views.sdc VIEWS_SPEF=$(PARTITION_DFT)/final.spef)

$(PARTITION_DFT)/port_partition_typ.lib $(PARTITION_DFT)/port_partition_fast.lib: $(PARTITION_DFT)/port_partition_%.lib: \
  $(PARTITION_DFT)/abstract.inputs
	$(call dft_stage,port_partition,$(PARTITION_DFT),abstract,$(PARTITION_DFT)/final.odb,LIB_CORNER=$* \
	  VIEWS_SDC=$(BUILD)/port_partition/views.sdc VIEWS_SPEF=$(PARTITION_DFT)/final.spef)

eco-dft-partition: views-partition-dft
views-partition-dft: $(PARTITION_DFT)/port_partition.gds $(PARTITION_DFT)/port_partition.lef \
  $(foreach corner,slow typ fast,$(PARTITION_DFT)/port_partition_$(corner).lib)

# ----------------------------------------------------------------------------------------------------------------
# top, on its routed database of release 1.1 and the partition's new views

TOP_DFT := $(BUILD)/belukha_fce_dft
belukha_fce_dft_lefs := $(abspath $(PARTITION_DFT)/port_partition.lef)
belukha_fce_dft_libs := $(abspath $(PARTITION_DFT)/port_partition_@ROLE@.lib)
TOP_DFT_VIEWS := $(PARTITION_DFT)/port_partition.lef $(foreach corner,slow fast,$(PARTITION_DFT)/port_partition_$(corner).lib)

.PHONY: synth-top-dft eco-dft-top eco-dft-views

synth-top-dft: $(TOP_DFT)/synth.v

$(TOP_DFT)/synth.inputs: $(DFT_SOURCE)/design.json $(BUILD)/belukha_fce/flow.sdc FORCE
	$(call stamp,$(call eco_design_files,$(DFT_SOURCE)/design.dft.json) $(BUILD)/belukha_fce/flow.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_THREADS))

$(TOP_DFT)/synth.v: $(TOP_DFT)/synth.inputs
	$(call run_synth,belukha_fce_dft,belukha_fce,$(call eco_design_files,$(DFT_SOURCE)/design.dft.json),$(BUILD)/belukha_fce/flow.sdc,port_partition)

# The top's fold taps the registers: its SRAM pins lie up to a millimetre from the shadow registers, and folds taken
# there missed setup by 1.5 ns
TOP_DFT_CONES := --released-layout

$(TOP_DFT)/edits.inputs: $(TOP_DFT)/synth.v $(TOP_ECO)/final.v FORCE
	$(call stamp,$< $(TOP_ECO)/final.v $(PARTITION_ECO)/port_partition_slow.lib scripts/eco_cones.py,$(TOP_DFT_CONES))

$(TOP_DFT)/edits.tcl: $(TOP_DFT)/edits.inputs
	@python3 scripts/eco_cones.py --released $(TOP_ECO)/final.v $(TOP_DFT_CONES) --patched $(TOP_DFT)/synth.v \
	  --base $(TOP_ECO)/final.v --liberty $(ECO_LIBERTY) $(PARTITION_ECO)/port_partition_slow.lib --tcl $@ \
	  --report $(TOP_DFT)/cones.rpt --prefix dft_

$(TOP_DFT)/eco.inputs: $(TOP_DFT)/edits.tcl $(TOP_ECO)/final.odb $(TOP_DFT_VIEWS) FORCE
	$(call stamp,$(TOP_DFT)/edits.tcl $(TOP_ECO)/final.odb $(TOP_DFT_VIEWS) $(BUILD)/belukha_fce/flow.sdc $(FLOW_COMMON) \
	  flow/eco.tcl flow/eco_dft.tcl flow/signoff_parasitics.tcl scripts/scale_spef.py flow/belukha_fce/setup.tcl \
	  flow/belukha_fce/eco_dft.tcl,$(FLOW_CORNERS))

$(TOP_DFT)/eco.odb: $(TOP_DFT)/eco.inputs
	$(call dft_stage,belukha_fce,$(TOP_DFT),belukha_fce/eco_dft,$(TOP_ECO)/final.odb,\
	  ECO_EDITS=$(TOP_DFT)/edits.tcl CORNERS="$(FLOW_CORNERS)")

$(TOP_DFT)/final.inputs: $(TOP_DFT)/eco.odb FORCE
	$(call stamp,$< $(TOP_DFT_VIEWS) $(BUILD)/belukha_fce/flow.sdc $(FLOW_COMMON) flow/final.tcl,$(FLOW_CORNERS))

$(TOP_DFT)/final.odb $(TOP_DFT)/final.def $(TOP_DFT)/final.spef &: $(TOP_DFT)/final.inputs
	$(call dft_stage,belukha_fce,$(TOP_DFT),final,$(TOP_DFT)/eco.odb,CORNERS="$(FLOW_CORNERS)")

$(TOP_DFT)/gds.inputs: $(TOP_DFT)/final.def $(PARTITION_DFT)/port_partition.gds FORCE
	$(call stamp,$< $(PARTITION_DFT)/port_partition.gds $(PARTITION_DFT)/port_partition.lef $(GDS_SCRIPT) \
	  scripts/check_pin_reach.py $(CELL_GDS))

$(TOP_DFT)/belukha_fce.gds: $(TOP_DFT)/gds.inputs
	@echo "belukha_fce: GDS of the DFT ECO"
	@$(PYTHON_EXE) $(GDS_SCRIPT) --def $(TOP_DFT)/final.def --out $@ --map $(GDS_MAP) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef)) $(PARTITION_DFT)/port_partition.lef \
	  --gds $(CELL_GDS) $(PARTITION_DFT)/port_partition.gds \
	  --allow-empty 'RM_IHPSG13_.P_BITKIT_.*' > $(TOP_DFT)/gds.log 2>&1 || { tail -20 $(TOP_DFT)/gds.log; exit 1; }
	@tail -3 $(TOP_DFT)/gds.log
	@$(PYTHON_EXE) scripts/check_pin_reach.py --gds $@ --def $(TOP_DFT)/final.def --block port_partition

$(TOP_DFT)/abstract.inputs: $(TOP_DFT)/final.odb $(BUILD)/belukha_fce/views.sdc FORCE
	$(call stamp,$< $(TOP_DFT)/final.spef $(BUILD)/belukha_fce/views.sdc $(TOP_DFT_VIEWS) $(FLOW_COMMON) flow/abstract.tcl)

$(TOP_DFT)/belukha_fce.lef $(TOP_DFT)/belukha_fce_slow.lib &: $(TOP_DFT)/abstract.inputs
	$(call dft_stage,belukha_fce,$(TOP_DFT),abstract,$(TOP_DFT)/final.odb,LIB_CORNER=slow \
	  VIEWS_SDC=$(BUILD)/belukha_fce/views.sdc VIEWS_SPEF=$(TOP_DFT)/final.spef)

$(TOP_DFT)/belukha_fce_typ.lib $(TOP_DFT)/belukha_fce_fast.lib: $(TOP_DFT)/belukha_fce_%.lib: $(TOP_DFT)/abstract.inputs
	$(call dft_stage,belukha_fce,$(TOP_DFT),abstract,$(TOP_DFT)/final.odb,LIB_CORNER=$* \
	  VIEWS_SDC=$(BUILD)/belukha_fce/views.sdc VIEWS_SPEF=$(TOP_DFT)/final.spef)

eco-dft-top: $(TOP_DFT)/belukha_fce.gds
eco-dft-views: views-partition-dft $(TOP_DFT)/synth.v $(TOP_DFT)/belukha_fce.gds $(TOP_DFT)/belukha_fce.lef \
  $(foreach corner,slow typ fast,$(TOP_DFT)/belukha_fce_$(corner).lib)

# ----------------------------------------------------------------------------------------------------------------
# frozen-table exceptions of both levels, from their start and final layouts

.PHONY: dft-frozen
dft-frozen: $(PARTITION_DFT)/final.def $(TOP_DFT)/final.def
	@python3 scripts/frozen_except.py --start $(PARTITION_ECO)/final.def --final $(PARTITION_DFT)/final.def \
	  --pattern '*.shadow*' --config signoff/port_partition_dft.toml -o signoff/port_partition_dft.frozen.toml
	@python3 scripts/frozen_except.py --start $(TOP_ECO)/final.def --final $(TOP_DFT)/final.def \
	  --pattern '*.shadow*' --config signoff/belukha_fce_dft.toml -o signoff/belukha_fce_dft.frozen.toml

# ----------------------------------------------------------------------------------------------------------------
# the project's own checks on this ECO's layouts and netlists, as for release 1.1 (see mk/eco.mk)

DFT_VIEW := $(DFT)/view
DFT_LINKED := $(foreach file,final.v final.def final.spef final.odb final.inputs scan_chains.txt port_partition.lef \
    port_partition_slow.lib port_partition_typ.lib port_partition_fast.lib port_partition.gds gate.v floorplan.def,\
    $(DFT_VIEW)/port_partition/$(file)) \
  $(foreach file,final.v final.def final.spef final.odb final.inputs scan_chains.txt belukha_fce.gds belukha_fce.lef \
    belukha_fce_slow.lib belukha_fce_typ.lib belukha_fce_fast.lib gate.v floorplan.def,$(DFT_VIEW)/belukha_fce/$(file))
DFT_CHECK_SETTINGS = BUILD=$(DFT_VIEW) $(foreach file,$(DFT_LINKED),-o $(file)) \
  BENCH_RTL="$(call eco_field,$(DFT_SOURCE)/design.dft.json,d["files"])" \
  BENCH_FILES="$(call eco_field,$(DFT_SOURCE)/design.dft.json,d["bench"]["files"])" \
  GATESIM_RTL="$(call eco_field,$(DFT_SOURCE)/design.dft.json,d["files"])" \
  GATESIM_PARTITION_RTL="$(call eco_field,$(DFT_SOURCE)/designs/port_partition.dft.json,d["files"])" \
  GATESIM_BENCH_FILES="$(call eco_field,$(DFT_SOURCE)/design.dft.json,d["bench"]["files"])" \
  GATESIM_BENCH_RUNS="$(call eco_field,$(DFT_SOURCE)/design.dft.json,[arg.split("=")[1] for arg in d["bench"]["plusargs"]])" \
  POWER_DB_port_partition=$(DFT_VIEW)/port_partition/final.odb POWER_DB_belukha_fce=$(DFT_VIEW)/belukha_fce/final.odb

.PHONY: dft-view dft-checks dft-view-checks

dft-view: eco-dft-views
	@rm -rf $(DFT_VIEW)/port_partition $(DFT_VIEW)/belukha_fce $(DFT_VIEW)/bench
	@mkdir -p $(DFT_VIEW)/port_partition $(DFT_VIEW)/belukha_fce
	@for file in final.v final.def final.spef final.odb final.inputs scan_chains.txt port_partition.lef \
	  port_partition_slow.lib port_partition_typ.lib port_partition_fast.lib port_partition.gds; do \
	  ln -s $(abspath $(PARTITION_DFT))/$$file $(DFT_VIEW)/port_partition/$$file; done
	@for file in final.v final.def final.spef final.odb final.inputs scan_chains.txt belukha_fce.gds belukha_fce.lef \
	  belukha_fce_slow.lib belukha_fce_typ.lib belukha_fce_fast.lib; do \
	  ln -s $(abspath $(TOP_DFT))/$$file $(DFT_VIEW)/belukha_fce/$$file; done
	@for level in port_partition belukha_fce; do for file in gate.v floorplan.def; do \
	  ln -s $(abspath $(BUILD))/$$level/$$file $(DFT_VIEW)/$$level/$$file; done; done
	@for file in $(DFT_LINKED); do test -e $$file || { echo "dft-view: $$file is missing"; exit 1; }; done
	@echo "dft-view: $(DFT_VIEW) links this ECO's layouts for the checks"

# Flat timing, clock targets, hold share, scan, BIST with its flag map, reset and testbench runs on the netlists,
# shift IR drop, then the stuck-at patterns and their checks
dft-view-checks: dft-view dft-source
	@status=0; \
	for check in timing-snapshot flat-timing clock-targets hold-buffers gatesim-netlists sim-gate sim-gate-bench \
	  sim-gate-chip sim-bist-map ir-shift; do \
	  $(MAKE) --no-print-directory $(DFT_CHECK_SETTINGS) $$check || { echo "dft-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

dft-checks: dft-source
	@status=0; \
	for check in flowcheck-dft dft-view-checks; do \
	  $(MAKE) --no-print-directory $$check || { echo "dft-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: flowcheck-dft
flowcheck-dft: $(PARTITION_DFT)/final.def $(TOP_DFT)/final.def
	python3 scripts/check_floorplan.py port_partition $(PARTITION_DFT)/final.def \
	  --floorplan $(BUILD)/port_partition/floorplan.def --spares
	python3 scripts/check_floorplan.py belukha_fce $(TOP_DFT)/final.def --floorplan $(BUILD)/belukha_fce/floorplan.def \
	  --chains $(TOP_DFT)/scan_chains.txt --partition-lef $(PARTITION_DFT)/port_partition.lef --spares
