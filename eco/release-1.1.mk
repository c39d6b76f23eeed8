# Release 1.1 ECO

# Kept as the record of the earlier releases. It runs at commit 5da04d2, where rtl/ holds release 1.0, eco/ the
# patches of release 1.1, and mk/ this file.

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
  EXTRA_LEFS="$($(1)_eco_lefs)" EXTRA_LIBS="$($(1)_eco_libs)" PNR_THREADS=$(PNR_THREADS) \
  PNR_ECO_REPAIR_HOOK=$(abspath tools/eco_repair_hook.tcl) $(5) \
  $(call run_pnr,flow/$(3).tcl,$(2)/$(notdir $(3)).log)
@if grep -E "$(PNR_LOG_FAILURES)" $(2)/$(notdir $(3)).log; then \
  echo "$(3): the constraints name objects that do not exist"; exit 1; fi
endef

# Find the changed registers and write their cones as database edits
$(PARTITION_ECO)/edits.inputs: $(PARTITION_ECO)/synth.v $(BUILD)/port_partition/final.def FORCE
	$(call stamp,$< $(BUILD)/port_partition/synth.v $(BUILD)/port_partition/final.v scripts/eco_cones.py)

$(PARTITION_ECO)/edits.tcl: $(PARTITION_ECO)/edits.inputs
	@python3 scripts/eco_cones.py --released $(BUILD)/port_partition/synth.v --patched $(PARTITION_ECO)/synth.v \
	  --base $(BUILD)/port_partition/final.v --liberty $(ECO_LIBERTY) --tcl $@ --report $(PARTITION_ECO)/cones.rpt

# Edit, place, repair and route the released database
$(PARTITION_ECO)/eco.inputs: $(PARTITION_ECO)/edits.tcl $(BUILD)/port_partition/final.odb FORCE
	$(call stamp,$(PARTITION_ECO)/edits.tcl $(BUILD)/port_partition/final.odb $(BUILD)/port_partition/flow.sdc $(FLOW_COMMON) flow/eco.tcl tools/eco_repair_hook.tcl flow/port_partition/setup.tcl \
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

# ----------------------------------------------------------------------------------------------------------------
# top ECO: the same RTL on the partition's new views, with spare cells

TOP_ECO := $(BUILD)/belukha_fce_eco
belukha_fce_eco_lefs := $(abspath $(PARTITION_ECO)/port_partition.lef)
belukha_fce_eco_libs := $(abspath $(PARTITION_ECO)/port_partition_@ROLE@.lib)
TOP_ECO_VIEWS := $(PARTITION_ECO)/port_partition.lef $(foreach corner,slow fast,$(PARTITION_ECO)/port_partition_$(corner).lib)

.PHONY: synth-top-eco eco-top

synth-top-eco: $(TOP_ECO)/synth.v
eco-top: $(TOP_ECO)/synth.v $(TOP_ECO)/belukha_fce.gds

# Synthesize the top from the patched copy, which leaves its RTL as released
$(TOP_ECO)/synth.inputs: $(ECO_SOURCE)/design.json $(BUILD)/belukha_fce/flow.sdc FORCE
	$(call stamp,$(ECO)/source.inputs $(BUILD)/belukha_fce/flow.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_THREADS))

$(TOP_ECO)/synth.v: $(TOP_ECO)/synth.inputs
	$(call run_synth,belukha_fce_eco,belukha_fce,$(call eco_design_files,$(ECO_SOURCE)/design.eco.json),$(BUILD)/belukha_fce/flow.sdc,port_partition)

# Add the spare cells, then time and repair against the new partition views on the released database
$(TOP_ECO)/eco.inputs: $(BUILD)/belukha_fce/final.odb $(TOP_ECO_VIEWS) FORCE
	$(call stamp,$(BUILD)/belukha_fce/final.odb $(TOP_ECO_VIEWS) $(BUILD)/belukha_fce/flow.sdc $(FLOW_COMMON) flow/eco.tcl \
	  tools/eco_repair_hook.tcl flow/belukha_fce/setup.tcl flow/belukha_fce/eco.tcl,$(FLOW_CORNERS))

$(TOP_ECO)/eco.odb: $(TOP_ECO)/eco.inputs
	$(call eco_stage,belukha_fce,$(TOP_ECO),belukha_fce/eco,$(BUILD)/belukha_fce/final.odb,CORNERS="$(FLOW_CORNERS)")

$(TOP_ECO)/final.inputs: $(TOP_ECO)/eco.odb FORCE
	$(call stamp,$< $(TOP_ECO_VIEWS) $(BUILD)/belukha_fce/flow.sdc $(FLOW_COMMON) flow/final.tcl,$(FLOW_CORNERS))

$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.spef &: $(TOP_ECO)/final.inputs
	$(call eco_stage,belukha_fce,$(TOP_ECO),final,$(TOP_ECO)/eco.odb,CORNERS="$(FLOW_CORNERS)")

# Merge with the partition's new layout, then check that the top's wires reach every connected pin
$(TOP_ECO)/gds.inputs: $(TOP_ECO)/final.def $(PARTITION_ECO)/port_partition.gds FORCE
	$(call stamp,$< $(PARTITION_ECO)/port_partition.gds $(PARTITION_ECO)/port_partition.lef $(GDS_SCRIPT) \
	  scripts/check_pin_reach.py $(CELL_GDS))

$(TOP_ECO)/belukha_fce.gds: $(TOP_ECO)/gds.inputs
	@echo "belukha_fce: GDS of the ECO"
	@$(PYTHON_EXE) $(GDS_SCRIPT) --def $(TOP_ECO)/final.def --out $@ --map $(GDS_MAP) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef)) $(PARTITION_ECO)/port_partition.lef \
	  --gds $(CELL_GDS) $(PARTITION_ECO)/port_partition.gds \
	  --allow-empty 'RM_IHPSG13_.P_BITKIT_.*' > $(TOP_ECO)/gds.log 2>&1 || { tail -20 $(TOP_ECO)/gds.log; exit 1; }
	@tail -3 $(TOP_ECO)/gds.log
	@$(PYTHON_EXE) scripts/check_pin_reach.py --gds $@ --def $(TOP_ECO)/final.def --block port_partition

# The top's views for the hand-off, one corner to a session
$(TOP_ECO)/abstract.inputs: $(TOP_ECO)/final.odb $(BUILD)/belukha_fce/views.sdc FORCE
	$(call stamp,$< $(TOP_ECO)/final.spef $(BUILD)/belukha_fce/views.sdc $(TOP_ECO_VIEWS) $(FLOW_COMMON) flow/abstract.tcl)

$(TOP_ECO)/belukha_fce.lef $(TOP_ECO)/belukha_fce_slow.lib &: $(TOP_ECO)/abstract.inputs
	$(call eco_stage,belukha_fce,$(TOP_ECO),abstract,$(TOP_ECO)/final.odb,LIB_CORNER=slow \
	  VIEWS_SDC=$(BUILD)/belukha_fce/views.sdc VIEWS_SPEF=$(TOP_ECO)/final.spef)

$(TOP_ECO)/belukha_fce_typ.lib $(TOP_ECO)/belukha_fce_fast.lib: $(TOP_ECO)/belukha_fce_%.lib: $(TOP_ECO)/abstract.inputs
	$(call eco_stage,belukha_fce,$(TOP_ECO),abstract,$(TOP_ECO)/final.odb,LIB_CORNER=$* \
	  VIEWS_SDC=$(BUILD)/belukha_fce/views.sdc VIEWS_SPEF=$(TOP_ECO)/final.spef)

.PHONY: eco-views
eco-views: views-partition-eco $(TOP_ECO)/synth.v $(TOP_ECO)/belukha_fce.gds $(TOP_ECO)/belukha_fce.lef \
  $(foreach corner,slow typ fast,$(TOP_ECO)/belukha_fce_$(corner).lib)

# ----------------------------------------------------------------------------------------------------------------
# extraction for the project's own timing checks

# Extract the routed levels as sign-off does. The checks read it at sign-off's scale for each corner.
$(PARTITION_ECO)/extract.inputs: $(PARTITION_ECO)/final.def FORCE
	$(call stamp,$< flow/fill_extract.tcl $(FILL_RCX_RULES))

$(PARTITION_ECO)/extracted.spef: $(PARTITION_ECO)/extract.inputs
	$(call fill_extract,$(PARTITION_ECO),,0,$@)

$(TOP_ECO)/extract.inputs: $(TOP_ECO)/final.def $(PARTITION_ECO)/port_partition.lef FORCE
	$(call stamp,$< $(PARTITION_ECO)/port_partition.lef flow/fill_extract.tcl $(FILL_RCX_RULES))

$(TOP_ECO)/extracted.spef: $(TOP_ECO)/extract.inputs
	$(call fill_extract,$(TOP_ECO),$(abspath $(PARTITION_ECO)/port_partition.lef),0,$@)

# Give a view folder a level's files where the checks take sign-off's: the netlist, the DEF and each timing corner's
# parasitics at sign-off's scale. signoff_rc_view VIEW LEVEL SPEF
define signoff_rc_view
@mkdir -p $(1)/signoff/$(2)/layout $(1)/signoff/$(2)/parasitics
@ln -sfn $(abspath $(1))/$(2)/final.v $(1)/signoff/$(2)/layout/final.v
@ln -sfn $(abspath $(1))/$(2)/final.def $(1)/signoff/$(2)/layout/final.def
@$(foreach corner,slow fast,$(call fill_corner_spef,$(3),\
  $(1)/signoff/$(2)/parasitics/$(fill_spef_corner_$(corner)).spef,$(corner)) > /dev/null &&) true
endef
signoff_rc_files = $(foreach level,port_partition belukha_fce,$(1)/signoff/$(level)/layout/final.v \
  $(1)/signoff/$(level)/layout/final.def $(foreach corner,slow fast,\
  $(1)/signoff/$(level)/parasitics/$(fill_spef_corner_$(corner)).spef))

# ----------------------------------------------------------------------------------------------------------------
# floorplan, scan and spare-cell check of the ECO layouts

.PHONY: flowcheck-eco flowcheck-spares-negative

flowcheck-eco: $(PARTITION_ECO)/final.def $(TOP_ECO)/final.def
	python3 scripts/check_floorplan.py port_partition $(PARTITION_ECO)/final.def \
	  --floorplan $(BUILD)/port_partition/floorplan.def --spares
	python3 scripts/check_floorplan.py belukha_fce $(TOP_ECO)/final.def --floorplan $(BUILD)/belukha_fce/floorplan.def \
	  --chains $(BUILD)/belukha_fce/scan_chains.txt --partition-lef $(PARTITION_ECO)/port_partition.lef --spares

# The check must refuse a partition that lacks one spare cluster
flowcheck-spares-negative: $(PARTITION_ECO)/final.def
	@mkdir -p $(ECO)/negative
	@grep -v -E '^ *- spare_r1c1_' $(PARTITION_ECO)/final.def > $(ECO)/negative/final.def
	@python3 scripts/check_floorplan.py --expect-fail port_partition $(ECO)/negative/final.def \
	  --floorplan $(BUILD)/port_partition/floorplan.def --chains $(PARTITION_ECO)/scan_chains.txt --spares \
	  > $(ECO)/negative/check.log 2>&1 || { tail -5 $(ECO)/negative/check.log; exit 1; }
	@grep -q "FAIL spare cluster r1c1 holds" $(ECO)/negative/check.log || \
	  { echo "flowcheck-spares-negative: refused, but not for the missing cluster"; exit 1; }
	@echo "flowcheck-spares-negative: the layout without cluster r1c1 was refused"

# ----------------------------------------------------------------------------------------------------------------
# the project's own checks on the ECO layouts and netlists

# The checks read a level's files from $(BUILD)/<level>/. A view folder links the ECO's files under those names (the
# pre-repair netlist and the floorplan from release 1.0, which the ECO keeps, and the top's chains, which it leaves
# alone), and the checks run in a make of their own with BUILD set to it and the patched copy's sources.
ECO_VIEW := $(ECO)/view
ECO_VIEW_TOP := $(TOP_ECO)
ECO_LINKED = $(foreach file,final.v final.def final.spef final.odb final.inputs scan_chains.txt port_partition.lef \
    port_partition_slow.lib port_partition_typ.lib port_partition_fast.lib port_partition.gds gate.v floorplan.def,\
    $(ECO_VIEW)/port_partition/$(file)) \
  $(foreach file,final.v final.def final.spef final.odb final.inputs scan_chains.txt belukha_fce.gds belukha_fce.lef \
    belukha_fce_slow.lib belukha_fce_typ.lib belukha_fce_fast.lib gate.v floorplan.def,$(ECO_VIEW)/belukha_fce/$(file)) \
  $(call signoff_rc_files,$(ECO_VIEW))
eco_field = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))')
ECO_CHECK_SETTINGS = BUILD=$(ECO_VIEW) $(foreach file,$(ECO_LINKED),-o $(file)) TIMING_FROM=signoff \
  BENCH_RTL="$(call eco_field,$(ECO_SOURCE)/design.eco.json,d["files"])" \
  BENCH_FILES="$(call eco_field,$(ECO_SOURCE)/design.eco.json,d["bench"]["files"])" \
  GATESIM_RTL="$(call eco_field,$(ECO_SOURCE)/design.eco.json,d["files"])" \
  GATESIM_PARTITION_RTL="$(call eco_field,$(ECO_SOURCE)/designs/port_partition.eco.json,d["files"])" \
  GATESIM_BENCH_FILES="$(call eco_field,$(ECO_SOURCE)/design.eco.json,d["bench"]["files"])" \
  GATESIM_BENCH_RUNS="$(call eco_field,$(ECO_SOURCE)/design.eco.json,[arg.split("=")[1] for arg in d["bench"]["plusargs"]])" \
  POWER_DB_port_partition=$(ECO_VIEW)/port_partition/final.odb POWER_DB_belukha_fce=$(ECO_VIEW)/belukha_fce/final.odb

ECO_CHECKS := flowcheck-eco flowcheck-spares-negative eco-view-checks

.PHONY: eco-view eco-checks eco-view-checks eco-sim-chip

eco-view: eco-views $(PARTITION_ECO)/extracted.spef $(ECO_VIEW_TOP)/extracted.spef
	@rm -rf $(ECO_VIEW)/port_partition $(ECO_VIEW)/belukha_fce $(ECO_VIEW)/bench
	@mkdir -p $(ECO_VIEW)/port_partition $(ECO_VIEW)/belukha_fce
	@for file in final.v final.def final.spef final.odb final.inputs scan_chains.txt port_partition.lef \
	  port_partition_slow.lib port_partition_typ.lib port_partition_fast.lib port_partition.gds; do \
	  ln -s $(abspath $(PARTITION_ECO))/$$file $(ECO_VIEW)/port_partition/$$file; done
	@for file in final.v final.def final.spef final.odb final.inputs belukha_fce.gds belukha_fce.lef \
	  belukha_fce_slow.lib belukha_fce_typ.lib belukha_fce_fast.lib; do \
	  ln -s $(abspath $(ECO_VIEW_TOP))/$$file $(ECO_VIEW)/belukha_fce/$$file; done
	@for level in port_partition belukha_fce; do for file in gate.v floorplan.def; do \
	  ln -s $(abspath $(BUILD))/$$level/$$file $(ECO_VIEW)/$$level/$$file; done; done
	@ln -s $(abspath $(BUILD))/belukha_fce/scan_chains.txt $(ECO_VIEW)/belukha_fce/scan_chains.txt
	@rm -rf $(ECO_VIEW)/signoff
	$(call signoff_rc_view,$(ECO_VIEW),port_partition,$(PARTITION_ECO)/extracted.spef)
	$(call signoff_rc_view,$(ECO_VIEW),belukha_fce,$(ECO_VIEW_TOP)/extracted.spef)
	@for file in $(ECO_LINKED); do test -e $$file || { echo "eco-view: $$file is missing"; exit 1; }; done
	@echo "eco-view: $(ECO_VIEW) links the ECO layouts for the checks"

# Flat timing, clock targets, hold share, scan, BIST with its flag map, reset and testbench runs on the netlists (with
# the partitions as RTL, then as netlists), and shift IR drop
eco-view-checks: eco-view eco-source
	@status=0; \
	for check in timing-snapshot flat-timing clock-targets hold-buffers gatesim-netlists sim-gate sim-gate-bench \
	  sim-gate-chip sim-bist-map ir-shift; do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $$check || { echo "eco-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The testbench on the ECO's netlists of both levels together and the fail flag of each memory, with their negative
# cases, alone
eco-sim-chip: eco-view eco-source
	@$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) gatesim-netlists sim-gate-chip sim-gate-chip-negative \
	  sim-bist-map sim-bist-map-negative

eco-checks: eco-source
	@status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "eco-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Flat timing and clock targets alone
.PHONY: eco-timing
eco-timing: eco-view
	@$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) timing-snapshot flat-timing clock-targets

# ----------------------------------------------------------------------------------------------------------------
# pictures of the ECO layouts

# Draw each level's ECO layout with the cells that the ECO added (red), its spare cells (blue) and the released
# cells it removed (yellow), from the final DEFs of release 1.0 and of the ECO
picture-eco: $(BUILD)/port_partition/final.def $(BUILD)/port_partition_eco/final.def \
  $(BUILD)/belukha_fce/final.def $(BUILD)/belukha_fce_eco/final.def $(BUILD)/port_partition_eco/port_partition.lef
	@mkdir -p doc/images $(BUILD)/pictures
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(BUILD)/port_partition_eco/final.def \
	  PICTURE_PNG=$(BUILD)/pictures/port_partition_eco.png PICTURE_WIDTH=800 \
	  openroad -no_init scripts/eco_picture.tcl > $(BUILD)/pictures/port_partition_eco.log 2>&1
	@$(PYTHON_EXE) scripts/eco_picture.py $(BUILD)/port_partition/final.def $(BUILD)/port_partition_eco/final.def \
	  800 $(BUILD)/pictures/port_partition_eco.draw
	@convert $(BUILD)/pictures/port_partition_eco.png -draw "$$(cat $(BUILD)/pictures/port_partition_eco.draw)" \
	  -resize 480x -colors 64 PNG8:doc/images/port_partition_eco.png
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(BUILD)/port_partition_eco/port_partition.lef" \
	  PICTURE_DEF=$(BUILD)/belukha_fce_eco/final.def PICTURE_PNG=$(BUILD)/pictures/belukha_fce_eco.png \
	  PICTURE_WIDTH=1200 openroad -no_init scripts/eco_picture.tcl > $(BUILD)/pictures/belukha_fce_eco.log 2>&1
	@$(PYTHON_EXE) scripts/eco_picture.py $(BUILD)/belukha_fce/final.def $(BUILD)/belukha_fce_eco/final.def \
	  1200 $(BUILD)/pictures/belukha_fce_eco.draw
	@convert $(BUILD)/pictures/belukha_fce_eco.png -draw "$$(cat $(BUILD)/pictures/belukha_fce_eco.draw)" \
	  -colors 64 PNG8:doc/images/belukha_fce_eco.png
	@echo "pictures: doc/images/port_partition_eco.png doc/images/belukha_fce_eco.png"

# ----------------------------------------------------------------------------------------------------------------
# stuck-at patterns of the ECO netlists

.PHONY: eco-atpg

# Release 1.1's netlists, which ship with fill added to their layouts
eco-atpg: eco-view eco-source
	@status=0; \
	for check in gatesim-netlists $(ATPG_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $$check || { echo "eco-atpg: $$check failed"; status=1; }; \
	done; \
	exit $$status
