# Belukha-FCE build

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PYTHON_EXE ?= /opt/eda/bin/python3
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: help FORCE

help:
	@echo "flow targets: synth-partition floorplan-partition power-partition place-partition gate-partition"
	@echo "              clock-partition route-partition gds-partition views-partition equiv-partition"
	@echo "              synth-top floorplan-top power-top place-top gate-top clock-top route-top gds-top views-top"
	@echo "              equiv-top early flowcheck ci-flow pictures-routed signoff"

FORCE:

include tools/tools.mk tools/equiv.mk

# Other parts of the project add their targets here.
-include mk/*.mk

# A view of a kit macro, from the platform first as sign-off takes it
sram_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)$(if $(filter lib,$(2)),_slow_1p08V_125C.lib,.lef) \
  $(SRAM_DIR)/$(2)/$(1)$(if $(filter lib,$(2)),_slow_1p08V_125C.lib,.lef)))

# RTL sources. The partition's list stands in its design file, the top's in rtl/files.f, to which the partition's
# port list is added for its black box. RTL_OVERRIDE names a folder whose files stand in for RTL files of the same
# name, to try the flow on other module bodies without touching rtl/.
RTL_OVERRIDE ?=
override_rtl = $(foreach file,$(1),$(if $(and $(RTL_OVERRIDE),$(wildcard $(RTL_OVERRIDE)/$(notdir $(file)))),\
  $(RTL_OVERRIDE)/$(notdir $(file)),$(file)))
PARTITION_RTL := $(call override_rtl,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("designs/port_partition.json"))["files"]))'))
TOP_RTL_LIST := $(if $(wildcard rtl/files.f),$(filter %.sv %.v,$(shell sed -e 's/\#.*//' rtl/files.f)),\
  rtl/fce_pkg.sv $(sort $(filter-out rtl/fce_pkg.sv,$(wildcard rtl/*.sv))))
TOP_RTL := $(call override_rtl,$(TOP_RTL_LIST) $(filter-out $(TOP_RTL_LIST),rtl/port_partition.sv))

# Write a stage's input fingerprint, touching it only when the content of its inputs or its settings change
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Join a list of SDC files into one, rewriting it only when it changes
define join_sdc
@mkdir -p $(dir $@)
@cat $(1) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run a layout stage: pnr_stage LEVEL STAGE INPUT [SETTINGS]
define pnr_stage
@echo "$(1): $(notdir $(2)) stage"
@DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD)/$(1)) FLOW_DIR=$(abspath flow) NETLIST=$(BUILD)/$(1)/synth.v \
  STAGE_INPUT=$(3) FLOW_SDC=$(BUILD)/$(1)/flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  SRAM_MACROS="$(SRAM_MACROS)" EXTRA_LEFS="$($(1)_lefs)" EXTRA_LIBS="$($(1)_libs)" PNR_THREADS=$(PNR_THREADS) $(4) \
  $(call run_pnr,flow/$(2).tcl,$(BUILD)/$(1)/$(notdir $(2)).log)
@if grep -E "$(PNR_LOG_FAILURES)" $(BUILD)/$(1)/$(notdir $(2)).log; then \
  echo "$(2): the constraints name objects that do not exist"; exit 1; fi
endef

FLOW_COMMON := flow/common.tcl flow/scan.tcl flow/tracks.tcl $(PNR_HOOKS)

# Corners that the clock and routing stages repair together
FLOW_CORNERS := slow fast
VIEW_CORNERS := slow typ fast

# Cell and SRAM layouts for the GDS merge
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
GDS_MAP := $(PLATFORM_DIR)/sg13g2.map
GDS_SCRIPT := scripts/merge_gds.py
PICTURE_SCRIPT := scripts/layout_picture.tcl

# Merge a level's DEF with its cells' layouts: merge_gds LEVEL EXTRA_LEFS EXTRA_GDS
define merge_gds
@echo "$(1): GDS"
@$(PYTHON_EXE) $(GDS_SCRIPT) --def $(BUILD)/$(1)/final.def --out $(BUILD)/$(1)/$(1).gds --map $(GDS_MAP) \
  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef)) $(2) --gds $(CELL_GDS) $(3) \
  --allow-empty 'RM_IHPSG13_.P_BITKIT_.*' > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
@tail -3 $(BUILD)/$(1)/gds.log
endef

# Join the SDC files of a level's views, without the driving cells, which would count into every arc
define views_sdc
@mkdir -p $(dir $@)
@cat $(1) | grep -v '^ *set_driving_cell' > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------------------------------------------
# port partition

PARTITION := $(BUILD)/port_partition
PARTITION_SDC := $(addprefix constraints/port_partition/,clocks_core.sdc electrical.sdc clock_driver.sdc \
  interface_core.sdc)
PARTITION_ABSTRACT_SDC := $(addprefix constraints/port_partition/,clocks_core.sdc electrical.sdc interface_core.sdc)
port_partition_lefs :=
port_partition_libs :=

.PHONY: synth-partition floorplan-partition power-partition place-partition gate-partition clock-partition \
  route-partition gds-partition views-partition abstract-partition equiv-partition

synth-partition: $(PARTITION)/synth.v
floorplan-partition: $(PARTITION)/floorplan.odb
power-partition: $(PARTITION)/power.odb
place-partition: $(PARTITION)/place.odb
gate-partition: $(PARTITION)/gate.ok
clock-partition: $(PARTITION)/clock.odb
route-partition: $(PARTITION)/final.odb
gds-partition: $(PARTITION)/port_partition.gds
abstract-partition: $(PARTITION)/port_partition.lef $(VIEW_CORNERS:%=$(PARTITION)/port_partition_%.lib)
views-partition: abstract-partition gds-partition $(PARTITION)/views.sdc

$(PARTITION)/flow.sdc: FORCE
	$(call join_sdc,$(PARTITION_SDC))

$(PARTITION)/views.sdc: FORCE
	$(call views_sdc,$(PARTITION_ABSTRACT_SDC))

$(PARTITION)/synth.inputs: $(PARTITION)/flow.sdc FORCE
	$(call stamp,$(PARTITION_RTL) $(SYNTH_SCRIPT) tools/tools.mk $<,$(PARTITION_RTL) $(SYNTH_THREADS))

$(PARTITION)/synth.v: $(PARTITION)/synth.inputs
	$(call run_synth,port_partition,port_partition,$(PARTITION_RTL),$(PARTITION)/flow.sdc,)

$(PARTITION)/floorplan.inputs: $(PARTITION)/synth.v FORCE
	$(call stamp,$< $(PARTITION)/flow.sdc $(FLOW_COMMON) flow/port_partition/setup.tcl flow/port_partition/floorplan.tcl)

$(PARTITION)/floorplan.odb: $(PARTITION)/floorplan.inputs
	$(call pnr_stage,port_partition,port_partition/floorplan,netlist)

$(PARTITION)/power.inputs: $(PARTITION)/floorplan.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/port_partition/setup.tcl flow/port_partition/power.tcl)

$(PARTITION)/power.odb: $(PARTITION)/power.inputs
	$(call pnr_stage,port_partition,port_partition/power,$(PARTITION)/floorplan.odb)

$(PARTITION)/place.inputs: $(PARTITION)/power.odb FORCE
	$(call stamp,$< $(PARTITION)/flow.sdc $(FLOW_COMMON) flow/port_partition/setup.tcl flow/port_partition/place.tcl)

$(PARTITION)/place.odb: $(PARTITION)/place.inputs
	$(call pnr_stage,port_partition,port_partition/place,$(PARTITION)/power.odb)

$(PARTITION)/gate.ok: $(PARTITION)/place.odb flow/gate.tcl
	$(call pnr_stage,port_partition,gate,$(PARTITION)/place.odb)
	@touch $@

$(PARTITION)/clock.inputs: $(PARTITION)/place.odb FORCE
	$(call stamp,$< $(PARTITION)/flow.sdc $(FLOW_COMMON) flow/port_partition/setup.tcl flow/port_partition/clock.tcl,$(FLOW_CORNERS))

$(PARTITION)/clock.odb: $(PARTITION)/clock.inputs
	$(call pnr_stage,port_partition,port_partition/clock,$(PARTITION)/place.odb,CORNERS="$(FLOW_CORNERS)")

$(PARTITION)/route.inputs: $(PARTITION)/clock.odb FORCE
	$(call stamp,$< $(PARTITION)/flow.sdc $(FLOW_COMMON) flow/port_partition/setup.tcl flow/port_partition/route.tcl,$(FLOW_CORNERS))

$(PARTITION)/route.odb: $(PARTITION)/route.inputs
	$(call pnr_stage,port_partition,port_partition/route,$(PARTITION)/clock.odb,CORNERS="$(FLOW_CORNERS)")

$(PARTITION)/final.inputs: $(PARTITION)/route.odb FORCE
	$(call stamp,$< $(PARTITION)/flow.sdc $(FLOW_COMMON) flow/final.tcl,$(FLOW_CORNERS))

$(PARTITION)/final.odb $(PARTITION)/final.def $(PARTITION)/final.spef &: $(PARTITION)/final.inputs
	$(call pnr_stage,port_partition,final,$(PARTITION)/route.odb,CORNERS="$(FLOW_CORNERS)")

$(PARTITION)/gds.inputs: $(PARTITION)/final.def FORCE
	$(call stamp,$< $(GDS_SCRIPT) $(CELL_GDS))

$(PARTITION)/port_partition.gds: $(PARTITION)/gds.inputs
	$(call merge_gds,port_partition,,)

# The views come from the routed partition, one corner to a session
$(PARTITION)/abstract.inputs: $(PARTITION)/final.odb $(PARTITION)/views.sdc FORCE
	$(call stamp,$< $(PARTITION)/final.spef $(PARTITION)/views.sdc $(FLOW_COMMON) flow/abstract.tcl)

$(PARTITION)/port_partition.lef $(PARTITION)/port_partition_slow.lib &: $(PARTITION)/abstract.inputs
	$(call pnr_stage,port_partition,abstract,$(PARTITION)/final.odb,LIB_CORNER=slow VIEWS_SDC=$(PARTITION)/views.sdc \
	  VIEWS_SPEF=$(PARTITION)/final.spef)

$(PARTITION)/port_partition_typ.lib $(PARTITION)/port_partition_fast.lib: $(PARTITION)/port_partition_%.lib: \
  $(PARTITION)/abstract.inputs
	$(call pnr_stage,port_partition,abstract,$(PARTITION)/final.odb,LIB_CORNER=$* VIEWS_SDC=$(PARTITION)/views.sdc \
	  VIEWS_SPEF=$(PARTITION)/final.spef)

equiv-partition: $(PARTITION)/place.odb
	$(call run_equiv,port_partition,port_partition,$(PARTITION_RTL),,clk)

# ----------------------------------------------------------------------------------------------------------------
# top

TOP := $(BUILD)/belukha_fce
TOP_SDC := $(addprefix constraints/belukha_fce/,clocks_flow.sdc electrical.sdc interface_core.sdc interface_tap.sdc \
  reset_inputs_core.sdc reset_inputs_tap.sdc reset.sdc static_flow.sdc scan_flow.sdc scan_idle.sdc)
belukha_fce_lefs := $(abspath $(PARTITION)/port_partition.lef)
belukha_fce_libs := $(abspath $(PARTITION)/port_partition_@ROLE@.lib)
TOP_VIEWS := $(PARTITION)/port_partition.lef $(FLOW_CORNERS:%=$(PARTITION)/port_partition_%.lib)

.PHONY: synth-top floorplan-top power-top place-top gate-top clock-top route-top gds-top views-top equiv-top

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
power-top: $(TOP)/power.odb
place-top: $(TOP)/place.odb
gate-top: $(TOP)/gate.ok
clock-top: $(TOP)/clock.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/belukha_fce.gds
views-top: $(TOP)/belukha_fce.lef $(VIEW_CORNERS:%=$(TOP)/belukha_fce_%.lib) gds-top $(TOP)/views.sdc

$(TOP)/flow.sdc: FORCE
	$(call join_sdc,$(TOP_SDC))

$(TOP)/views.sdc: FORCE
	$(call views_sdc,$(TOP_SDC))

$(TOP)/synth.inputs: $(TOP)/flow.sdc FORCE
	$(call stamp,$(TOP_RTL) $(SYNTH_SCRIPT) tools/tools.mk $<,$(TOP_RTL) $(SYNTH_THREADS))

$(TOP)/synth.v: $(TOP)/synth.inputs
	$(call run_synth,belukha_fce,belukha_fce,$(TOP_RTL),$(TOP)/flow.sdc,port_partition)

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(TOP_VIEWS) FORCE
	$(call stamp,$< $(TOP_VIEWS) $(TOP)/flow.sdc $(FLOW_COMMON) flow/belukha_fce/setup.tcl flow/belukha_fce/floorplan.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call pnr_stage,belukha_fce,belukha_fce/floorplan,netlist)

$(TOP)/power.inputs: $(TOP)/floorplan.odb $(TOP_VIEWS) FORCE
	$(call stamp,$< $(TOP_VIEWS) $(FLOW_COMMON) flow/belukha_fce/setup.tcl flow/belukha_fce/power.tcl)

$(TOP)/power.odb: $(TOP)/power.inputs
	$(call pnr_stage,belukha_fce,belukha_fce/power,$(TOP)/floorplan.odb)

$(TOP)/place.inputs: $(TOP)/power.odb $(TOP_VIEWS) FORCE
	$(call stamp,$< $(TOP_VIEWS) $(TOP)/flow.sdc $(FLOW_COMMON) flow/belukha_fce/setup.tcl flow/belukha_fce/place.tcl)

$(TOP)/place.odb: $(TOP)/place.inputs
	$(call pnr_stage,belukha_fce,belukha_fce/place,$(TOP)/power.odb)

$(TOP)/gate.ok: $(TOP)/place.odb flow/gate.tcl
	$(call pnr_stage,belukha_fce,gate,$(TOP)/place.odb)
	@touch $@

equiv-top: $(TOP)/place.odb
	$(call run_equiv,belukha_fce,belukha_fce,$(TOP_RTL),port_partition,clk test_clk tck)

$(TOP)/clock.inputs: $(TOP)/place.odb $(TOP_VIEWS) FORCE
	$(call stamp,$< $(TOP_VIEWS) $(TOP)/flow.sdc $(FLOW_COMMON) flow/belukha_fce/setup.tcl flow/belukha_fce/clock.tcl,$(FLOW_CORNERS))

$(TOP)/clock.odb: $(TOP)/clock.inputs
	$(call pnr_stage,belukha_fce,belukha_fce/clock,$(TOP)/place.odb,CORNERS="$(FLOW_CORNERS)")

$(TOP)/route.inputs: $(TOP)/clock.odb $(TOP_VIEWS) FORCE
	$(call stamp,$< $(TOP_VIEWS) $(TOP)/flow.sdc $(FLOW_COMMON) flow/belukha_fce/setup.tcl flow/belukha_fce/route.tcl,$(FLOW_CORNERS))

$(TOP)/route.odb: $(TOP)/route.inputs
	$(call pnr_stage,belukha_fce,belukha_fce/route,$(TOP)/clock.odb,CORNERS="$(FLOW_CORNERS)")

$(TOP)/final.inputs: $(TOP)/route.odb $(TOP_VIEWS) FORCE
	$(call stamp,$< $(TOP_VIEWS) $(TOP)/flow.sdc $(FLOW_COMMON) flow/final.tcl,$(FLOW_CORNERS))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef &: $(TOP)/final.inputs
	$(call pnr_stage,belukha_fce,final,$(TOP)/route.odb,CORNERS="$(FLOW_CORNERS)")

# The top's GDS takes the partition's in
$(TOP)/gds.inputs: $(TOP)/final.def $(PARTITION)/port_partition.gds FORCE
	$(call stamp,$< $(PARTITION)/port_partition.gds $(PARTITION)/port_partition.lef $(GDS_SCRIPT) scripts/check_pin_reach.py \
	  $(CELL_GDS))

# Merge, then check that the top's wires reach every connected pin of the partitions
$(TOP)/belukha_fce.gds: $(TOP)/gds.inputs
	$(call merge_gds,belukha_fce,$(PARTITION)/port_partition.lef,$(PARTITION)/port_partition.gds)
	@$(PYTHON_EXE) scripts/check_pin_reach.py --gds $@ --def $(TOP)/final.def --block port_partition

$(TOP)/abstract.inputs: $(TOP)/final.odb $(TOP)/views.sdc $(VIEW_CORNERS:%=$(PARTITION)/port_partition_%.lib) FORCE
	$(call stamp,$< $(TOP)/final.spef $(TOP)/views.sdc $(TOP_VIEWS) $(FLOW_COMMON) flow/abstract.tcl)

$(TOP)/belukha_fce.lef $(TOP)/belukha_fce_slow.lib &: $(TOP)/abstract.inputs
	$(call pnr_stage,belukha_fce,abstract,$(TOP)/final.odb,LIB_CORNER=slow VIEWS_SDC=$(TOP)/views.sdc VIEWS_SPEF=$(TOP)/final.spef)

$(TOP)/belukha_fce_typ.lib $(TOP)/belukha_fce_fast.lib: $(TOP)/belukha_fce_%.lib: $(TOP)/abstract.inputs
	$(call pnr_stage,belukha_fce,abstract,$(TOP)/final.odb,LIB_CORNER=$* VIEWS_SDC=$(TOP)/views.sdc VIEWS_SPEF=$(TOP)/final.spef)

# ----------------------------------------------------------------------------------------------------------------
# pictures of the routed levels

ROUTED_PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef))

.PHONY: pictures-routed

# Draw each routed level and cut the colours down, so that the pictures stay small
pictures-routed: $(PARTITION)/final.def $(TOP)/final.def $(PARTITION)/port_partition.lef
	@mkdir -p doc/images $(BUILD)/pictures
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ROUTED_PICTURE_LEFS)" PICTURE_DEF=$(PARTITION)/final.def \
	  PICTURE_PNG=$(BUILD)/pictures/port_partition_routed.png PICTURE_WIDTH=800 \
	  openroad -no_init $(PICTURE_SCRIPT) > $(BUILD)/pictures/port_partition_routed.log 2>&1
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ROUTED_PICTURE_LEFS) $(PARTITION)/port_partition.lef" \
	  PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(BUILD)/pictures/belukha_fce_routed.png PICTURE_WIDTH=1200 \
	  openroad -no_init $(PICTURE_SCRIPT) > $(BUILD)/pictures/belukha_fce_routed.log 2>&1
	@convert $(BUILD)/pictures/port_partition_routed.png -resize 400x -colors 64 PNG8:doc/images/port_partition_routed.png
	@convert $(BUILD)/pictures/belukha_fce_routed.png -colors 64 PNG8:doc/images/belukha_fce_routed.png
	@convert $(BUILD)/pictures/belukha_fce_routed.png -resize 600x -colors 64 PNG8:doc/images/belukha_fce_small.png
	@echo "pictures: doc/images/port_partition_routed.png doc/images/belukha_fce_routed.png"

# ----------------------------------------------------------------------------------------------------------------
# checks

.PHONY: early early-partition early-top flowcheck flowcheck-partition flowcheck-top flowcheck-negative \
  flowcheck-taps-negative ci-flow \
  signoff signoff-partition signoff-top

SIGNOFF_THREADS := 8

# Sign off each level from its routed views, the partition first, with the project's own checks, then the filled
# layouts the same way, and fail at the end if anything failed. The own timing checks read sign-off's parasitics.
# The stuck-at patterns of the netlists and their checks, and the density maps of the filled layouts, run beside
# them from the start, in folders of their own, because they take the longest.
SIGNOFF_ATPG_LOG := $(BUILD)/signoff/atpg.log
SIGNOFF_DENSITY_LOG := $(BUILD)/signoff/density.log
# SIGNOFF_FLAGS=--record renews the figures of runs/signoff.csv after a change that moves them
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := flowcheck-top flowcheck-taps-negative gatesim-netlists sim-gate sim-gate-bench sim-gate-chip \
  sim-bist-map timing-snapshot flat-timing clock-targets hold-buffers scan-enable-arrival

signoff: views-partition views-top fill-views
	@mkdir -p $(dir $(SIGNOFF_ATPG_LOG))
	@$(MAKE) --no-print-directory atpg-release > $(SIGNOFF_ATPG_LOG) 2>&1 & \
	atpg=$$!; \
	echo "signoff: stuck-at patterns and their checks running beside, log in $(SIGNOFF_ATPG_LOG)"; \
	$(MAKE) --no-print-directory fill-density base-fill-negative fill-density-negative > $(SIGNOFF_DENSITY_LOG) 2>&1 & \
	density=$$!; \
	echo "signoff: density maps of the filled layouts running beside, log in $(SIGNOFF_DENSITY_LOG)"; \
	status=0; \
	signoff run signoff/port_partition.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/port_partition || status=1; \
	signoff run signoff/belukha_fce.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/belukha_fce || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory TIMING_FROM=signoff $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory ir-shift POWER_DB_port_partition=$(PARTITION)/final.odb \
	  POWER_DB_belukha_fce=$(TOP)/final.odb || { echo "signoff: ir-shift failed"; status=1; }; \
	signoff run signoff/port_partition_fill.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/port_partition_fill \
	  || status=1; \
	signoff run signoff/port_partition_fill_decks.toml --only drc,lvs -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/port_partition_fill_decks || status=1; \
	signoff run signoff/belukha_fce_fill.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/belukha_fce_fill || status=1; \
	$(MAKE) --no-print-directory fill-checks || { echo "signoff: fill-checks failed"; status=1; }; \
	wait $$density || { echo "signoff: the density maps failed"; status=1; }; \
	grep -E "^(fill-density|base-fill-negative)[a-z-]*: |^[A-Za-z0-9.]+ +[A-Za-z0-9]+ +[0-9.]+ +(global|worst)" \
	  $(SIGNOFF_DENSITY_LOG) || true; \
	wait $$atpg || { echo "signoff: atpg-release failed"; status=1; }; \
	grep -E "^(atpg|sim-atpg|atpg-coverage|atpg-negative)[a-z-]*: " $(SIGNOFF_ATPG_LOG) || true; \
	exit $$status

signoff-partition: views-partition
	signoff run signoff/port_partition.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/port_partition

signoff-top: views-partition views-top
	signoff run signoff/belukha_fce.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/belukha_fce

early: early-partition early-top

early-partition: $(PARTITION)/place.odb
	signoff run signoff/port_partition.toml --early $(PARTITION)/place.def --out $(BUILD)/signoff/port_partition.early

early-top: $(TOP)/place.odb abstract-partition
	signoff run signoff/belukha_fce.toml --early $(TOP)/place.def --out $(BUILD)/signoff/belukha_fce.early

flowcheck: flowcheck-partition flowcheck-top flowcheck-negative flowcheck-taps-negative

flowcheck-partition: $(PARTITION)/place.odb
	python3 scripts/check_floorplan.py port_partition $(PARTITION)/place.def

flowcheck-top: $(TOP)/place.odb
	python3 scripts/check_floorplan.py belukha_fce $(TOP)/place.def

# The check must refuse a partition whose SRAM faces away from the logic and whose pins sit on the wrong edge
flowcheck-negative:
	python3 scripts/check_floorplan.py --expect-fail port_partition tests/cases/partition_wrong_floorplan.def \
	  --chains tests/cases/partition_unbalanced_chains.txt

# The check must refuse a seventh supply tap, and a tap on the south edge
flowcheck-taps-negative: $(TOP)/place.odb
	@for case in seventh_tap:"VDD has 3 taps on the west edge" south_tap:"VSS has 1 taps on the south edge"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  python3 scripts/check_floorplan.py --expect-fail belukha_fce $(TOP)/place.def \
	    --power-config tests/cases/top_$$name.toml > $(TOP)/flowcheck_$$name.log 2>&1 || \
	    { tail -5 $(TOP)/flowcheck_$$name.log; exit 1; }; \
	  grep -q "FAIL $$message" $(TOP)/flowcheck_$$name.log || \
	    { echo "flowcheck-taps-negative: $$name was refused, but not for its taps"; exit 1; }; \
	  echo "flowcheck-taps-negative: $$name refused ($$message)"; \
	done

ci-flow: gate-partition flowcheck-partition flowcheck-negative equiv-partition
