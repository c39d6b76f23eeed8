# Fill of the routed levels

FILL := $(BUILD)/fill
PARTITION_FILL := $(BUILD)/port_partition_fill
TOP_FILL := $(BUILD)/belukha_fce_fill
FILL_PARTITION_SOURCE := $(BUILD)/port_partition
FILL_TOP_SOURCE := $(BUILD)/belukha_fce

# TopMetal2 is the top's supply layer over the whole die, partitions included, so neither level fills it. The gaps
# of Metal1 to Metal5 take smaller tiles within the kit's filler rules.
FILL_RULES := $(FILL)/rules.json
FILL_UNFILLED_LAYERS := TopMetal2
FILL_GAP_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
FILL_KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Fill keeps 2 um from the critical nets and the clock wires on their own layer, and 1 um round them on the layers
# above and below. The partition's clock leaves take so much of Metal2 and Metal3 that even 0.8 um round them left
# those layers under the 35% minimum, Metal4 fell to 33.5% with 2 um, and TopMetal1 round the Metal5 clock wires
# took the top under its 25%, so there only the clock wires on Metal5 keep their space.
FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_KEEP_SPACE := 2.0
FILL_KEEP_COVER := 1.0
fill_clock_layers_port_partition := Metal5
fill_clock_layers_belukha_fce := $(FILL_LAYERS)
fill_settings = FILL_RULES=$(abspath $(FILL_RULES)) FILL_PRUNE_SCRIPT=$(abspath scripts/fill_prune.py) \
  FILL_CRITICAL=$(abspath $(fill_critical_$(1))) FILL_LAYERS="$(FILL_LAYERS)" FILL_KEEP_SPACE=$(FILL_KEEP_SPACE) \
  FILL_KEEP_COVER=$(FILL_KEEP_COVER) FILL_CLOCK_LAYERS="$(fill_clock_layers_$(1))"

# Extraction as sign-off makes it, with sign-off's capacitance scale for each timing corner
FILL_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FILL_GROUND_NET := VSS
fill_scale_slow := 1.12
fill_scale_fast := 0.88
fill_spef_corner_slow := slow_1p08V_125C
fill_spef_corner_fast := fast_1p32V_m40C

# The views' corners, named here because this file is read ahead of the Makefile's own settings
FILL_VIEW_CORNERS := slow typ fast

port_partition_fill_lefs :=
port_partition_fill_libs :=
belukha_fce_fill_lefs := $(abspath $(PARTITION_FILL)/port_partition.lef)
belukha_fce_fill_libs := $(abspath $(PARTITION_FILL)/port_partition_@ROLE@.lib)
fill_macro_lefs = $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef))

.PHONY: fill-views fill-partition fill-top

$(FILL_RULES): FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/fill_rules.py $(PLATFORM_DIR)/fill.json --drop $(FILL_UNFILLED_LAYERS) \
	  --gap-layers $(FILL_GAP_LAYERS) --near-devices Metal1 --kit-values $(FILL_KIT_DRC)/sg13g2_tech_default.json \
	  --kit-deck $(FILL_KIT_DRC)/sg13g2_maximal.drc -o $@

# ----------------------------------------------------------------------------------------------------------------
# paths that fill may not slow

# Extract the routed levels as sign-off does, and list the nets of the paths within a margin of setup at the slow
# corner and of hold at the fast one, across the hierarchy. The fill keeps away from them as from the clock wires.
FILL_SETUP_MARGIN := 0.35
FILL_HOLD_MARGIN := 0.05
FILL_CRITICAL := $(FILL)/critical_nets.txt
fill_critical_modes := func capture
fill_critical_port_partition = $(FILL_CRITICAL)
fill_critical_belukha_fce = $(FILL_CRITICAL_TOP)

# One session of the list: fill_critical_run MODE CORNER FOLDER TOP SETUP_MARGIN
define fill_critical_run
@echo "fill: paths within the margin, $(1) mode at the $(2) corner, $(notdir $(4))"
@( $(call timing_command,fill_critical_nets,$(1),$(2),$(3)/$(1)_$(2).txt,\
  TIMING_TOP_NETLIST=$(4)/final.v TIMING_BLOCK_NETLIST=$(FILL_PARTITION_SOURCE)/final.v \
  TIMING_TOP_SPEF=$(3)/belukha_fce_$(2).spef TIMING_BLOCK_SPEF=$(3)/port_partition_$(2).spef \
  FILL_MARGIN=$(if $(filter slow,$(2)),$(5),$(FILL_HOLD_MARGIN))) ) || { grep -h "FAIL" $(3)/$(1)_$(2).txt.log; exit 1; }
@grep -h "^fill_critical: .*\(endpoints\|nets\)" $(3)/$(1)_$(2).txt.log
@cat $(3)/$(1)_$(2).txt >> $@.new

endef

# The list of the critical nets with a given top: fill_critical_rule LIST FOLDER TOP SETUP_MARGIN
define fill_critical_rule
$(1:.txt=.inputs): $(FILL_PARTITION_SOURCE)/final.def $(3)/final.def $(FILL_PARTITION_SOURCE)/port_partition.lef FORCE
	$$(call stamp,$(FILL_PARTITION_SOURCE)/final.def $(3)/final.def $(FILL_PARTITION_SOURCE)/port_partition.lef \
	  $(FILL_PARTITION_SOURCE)/final.v $(3)/final.v flow/fill_extract.tcl scripts/fill_critical_nets.tcl \
	  scripts/flat_load.tcl $$(foreach mode,$$(fill_critical_modes),$$(timing_sdc_$$(mode))),\
	  $(4) $$(FILL_HOLD_MARGIN) $$(fill_critical_modes))

$(1): $(1:.txt=.inputs)
	@mkdir -p $(2)
	$$(call fill_extract,$(FILL_PARTITION_SOURCE),,0,$(2)/port_partition.spef)
	$$(call fill_extract,$(3),$$(abspath $(FILL_PARTITION_SOURCE)/port_partition.lef),0,$(2)/belukha_fce.spef)
	@$$(foreach level,port_partition belukha_fce,$$(foreach corner,slow fast,$$(call fill_corner_spef,\
	  $(2)/$$(level).spef,$(2)/$$(level)_$$(corner).spef,$$(corner)) > /dev/null &&)) true
	@rm -f $$@.new
	$$(foreach mode,$$(fill_critical_modes),$$(foreach corner,slow fast,$$(call fill_critical_run,$$(mode),$$(corner),$(2),$(3),$(4))))
	@sort -u $$@.new > $$@ && rm -f $$@.new
	@echo "fill: $$$$(wc -l < $$@) nets on paths within the margins"
endef

# The top's fill keeps off the critical nets within a wider setup margin than the partition's, because grounded fill
# slowed the input config_data[9], a long net behind small buffers at +0.41 ns without fill, by 0.49 ns.
FILL_CRITICAL_TOP := $(FILL)/critical_top_nets.txt
FILL_TOP_SETUP_MARGIN := 0.7
$(eval $(call fill_critical_rule,$(FILL_CRITICAL),$(FILL)/critical,$(FILL_TOP_SOURCE),$(FILL_SETUP_MARGIN)))
$(eval $(call fill_critical_rule,$(FILL_CRITICAL_TOP),$(FILL)/critical_top,$(FILL_TOP_SOURCE),$(FILL_TOP_SETUP_MARGIN)))

# Run a fill-stage script in a level's fill folder: fill_stage LEVEL FOLDER SCRIPT INPUT [SETTINGS]
define fill_stage
@echo "$(1): $(notdir $(3)) stage in $(notdir $(2))"
@DESIGN=$(1) BUILD_DIR=$(abspath $(2)) FLOW_DIR=$(abspath flow) NETLIST=$(BUILD)/$(1)/synth.v STAGE_INPUT=$(4) \
  FLOW_SDC=$(BUILD)/$(1)/flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  EXTRA_LEFS="$($(1)_lefs)" EXTRA_LIBS="$($(1)_libs)" PNR_THREADS=$(PNR_THREADS) $(5) \
  $(call run_pnr,flow/$(3).tcl,$(2)/$(notdir $(3)).log)
@grep -h "^fill: " $(2)/$(notdir $(3)).log
endef

# Extract a filled DEF: fill_extract FOLDER LEFS GROUNDED OUT
define fill_extract
@echo "$(notdir $(1)): extraction, fill $(if $(filter 1,$(3)),grounded,left out)"
@PLATFORM_DIR=$(PLATFORM_DIR) FILL_LEFS="$(fill_macro_lefs) $(2)" FILL_DEF=$(1)/final.def FILL_GROUNDED=$(3) \
  FILL_GROUND_NET=$(FILL_GROUND_NET) FILL_RCX_RULES=$(FILL_RCX_RULES) FILL_SPEF=$(4) \
  openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/fill_extract.tcl > $(basename $(4)).log 2>&1 \
  || { tail -5 $(basename $(4)).log; exit 1; }
@grep -q "^fill_extract: wrote" $(basename $(4)).log || { echo "fill: the extraction of $(1) did not end"; exit 1; }
endef

# Timing parasitics of one corner at sign-off's scale: fill_corner_spef SOURCE TARGET CORNER
fill_corner_spef = python3 scripts/scale_spef.py --factor $(fill_scale_$(3)) $(1) $(2)

# Add the base-layer fill to a merged GDS: base_fill LEVEL FOLDER
define base_fill
@echo "$(1): base-layer fill"
@$(PYTHON_EXE) scripts/base_fill.py --gds $(2)/metal.gds --top $(1) --out $(2)/$(1).gds --report $(2)/base_fill.rpt \
  > $(2)/base_fill.log 2>&1 || { tail -10 $(2)/base_fill.log; exit 1; }
@tail -4 $(2)/base_fill.log
endef

# ----------------------------------------------------------------------------------------------------------------
# partition

fill-partition: $(PARTITION_FILL)/port_partition.gds $(PARTITION_FILL)/port_partition.lef \
  $(FILL_VIEW_CORNERS:%=$(PARTITION_FILL)/port_partition_%.lib)

$(PARTITION_FILL)/fill.inputs: $(FILL_PARTITION_SOURCE)/final.odb $(FILL_RULES) $(FILL_CRITICAL) FORCE
	$(call stamp,$(FILL_PARTITION_SOURCE)/final.odb $(FILL_RULES) $(FILL_CRITICAL) $(BUILD)/port_partition/flow.sdc \
	  $(FLOW_COMMON) flow/fill.tcl scripts/fill_prune.py,$(FILL_LAYERS) $(FILL_KEEP_SPACE) $(FILL_KEEP_COVER) $(fill_clock_layers_port_partition))

$(PARTITION_FILL)/final.odb $(PARTITION_FILL)/final.def $(PARTITION_FILL)/final.v &: $(PARTITION_FILL)/fill.inputs
	$(call fill_stage,port_partition,$(PARTITION_FILL),fill,$(FILL_PARTITION_SOURCE)/final.odb,$(call fill_settings,port_partition))

# The extraction that the views and the hand-off take, and the timing corners with and without fill
$(PARTITION_FILL)/extract.inputs: $(PARTITION_FILL)/final.def FORCE
	$(call stamp,$< flow/fill_extract.tcl scripts/scale_spef.py $(FILL_RCX_RULES),$(FILL_GROUND_NET))

$(PARTITION_FILL)/final.spef $(PARTITION_FILL)/unfilled.spef &: $(PARTITION_FILL)/extract.inputs
	$(call fill_extract,$(PARTITION_FILL),,1,$(PARTITION_FILL)/final.spef)
	$(call fill_extract,$(PARTITION_FILL),,0,$(PARTITION_FILL)/unfilled.spef)

$(PARTITION_FILL)/gds.inputs: $(PARTITION_FILL)/final.def FORCE
	$(call stamp,$< $(GDS_SCRIPT) scripts/base_fill.py $(CELL_GDS))

$(PARTITION_FILL)/port_partition.gds: $(PARTITION_FILL)/gds.inputs
	@echo "port_partition: GDS with metal fill"
	@$(PYTHON_EXE) $(GDS_SCRIPT) --def $(PARTITION_FILL)/final.def --out $(PARTITION_FILL)/metal.gds --map $(GDS_MAP) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(fill_macro_lefs) \
	  --gds $(CELL_GDS) --allow-empty 'RM_IHPSG13_.P_BITKIT_.*' > $(PARTITION_FILL)/gds.log 2>&1 \
	  || { tail -20 $(PARTITION_FILL)/gds.log; exit 1; }
	@tail -1 $(PARTITION_FILL)/gds.log
	$(call base_fill,port_partition,$(PARTITION_FILL))

# Views on the extraction with fill, one corner to a session
$(PARTITION_FILL)/abstract.inputs: $(PARTITION_FILL)/final.odb $(PARTITION_FILL)/final.spef \
  $(BUILD)/port_partition/views.sdc FORCE
	$(call stamp,$< $(PARTITION_FILL)/final.spef $(BUILD)/port_partition/views.sdc $(FLOW_COMMON) flow/abstract.tcl)

$(PARTITION_FILL)/port_partition.lef $(PARTITION_FILL)/port_partition_slow.lib &: $(PARTITION_FILL)/abstract.inputs
	$(call folder_stage,port_partition,$(PARTITION_FILL),abstract,$(PARTITION_FILL)/final.odb,LIB_CORNER=slow \
	  VIEWS_SDC=$(BUILD)/port_partition/views.sdc VIEWS_SPEF=$(PARTITION_FILL)/final.spef)

$(PARTITION_FILL)/port_partition_typ.lib $(PARTITION_FILL)/port_partition_fast.lib: \
  $(PARTITION_FILL)/port_partition_%.lib: $(PARTITION_FILL)/abstract.inputs
	$(call folder_stage,port_partition,$(PARTITION_FILL),abstract,$(PARTITION_FILL)/final.odb,LIB_CORNER=$* \
	  VIEWS_SDC=$(BUILD)/port_partition/views.sdc VIEWS_SPEF=$(PARTITION_FILL)/final.spef)

# ----------------------------------------------------------------------------------------------------------------
# top

TOP_FILL_VIEWS := $(PARTITION_FILL)/port_partition.lef $(PARTITION_FILL)/port_partition.gds \
  $(FILL_VIEW_CORNERS:%=$(PARTITION_FILL)/port_partition_%.lib)

fill-top: $(TOP_FILL)/belukha_fce.gds $(TOP_FILL)/belukha_fce.lef $(FILL_VIEW_CORNERS:%=$(TOP_FILL)/belukha_fce_%.lib)

$(TOP_FILL)/fill.inputs: $(FILL_TOP_SOURCE)/final.odb $(FILL_RULES) $(FILL_CRITICAL_TOP) FORCE
	$(call stamp,$(FILL_TOP_SOURCE)/final.odb $(FILL_RULES) $(FILL_CRITICAL_TOP) $(BUILD)/belukha_fce/flow.sdc $(FLOW_COMMON) \
	  flow/fill.tcl scripts/fill_prune.py,$(FILL_LAYERS) $(FILL_KEEP_SPACE) $(FILL_KEEP_COVER) $(fill_clock_layers_belukha_fce))

$(TOP_FILL)/final.odb $(TOP_FILL)/final.def $(TOP_FILL)/final.v &: $(TOP_FILL)/fill.inputs
	$(call fill_stage,belukha_fce,$(TOP_FILL),fill,$(FILL_TOP_SOURCE)/final.odb,$(call fill_settings,belukha_fce))

$(TOP_FILL)/extract.inputs: $(TOP_FILL)/final.def $(PARTITION_FILL)/port_partition.lef FORCE
	$(call stamp,$< $(PARTITION_FILL)/port_partition.lef flow/fill_extract.tcl scripts/scale_spef.py \
	  $(FILL_RCX_RULES),$(FILL_GROUND_NET))

$(TOP_FILL)/final.spef $(TOP_FILL)/unfilled.spef &: $(TOP_FILL)/extract.inputs
	$(call fill_extract,$(TOP_FILL),$(abspath $(PARTITION_FILL)/port_partition.lef),1,$(TOP_FILL)/final.spef)
	$(call fill_extract,$(TOP_FILL),$(abspath $(PARTITION_FILL)/port_partition.lef),0,$(TOP_FILL)/unfilled.spef)

# Merge with the filled partition, check that the top's wires reach every connected pin, then fill the base layers
$(TOP_FILL)/gds.inputs: $(TOP_FILL)/final.def $(PARTITION_FILL)/port_partition.gds FORCE
	$(call stamp,$< $(PARTITION_FILL)/port_partition.gds $(PARTITION_FILL)/port_partition.lef $(GDS_SCRIPT) \
	  scripts/check_pin_reach.py scripts/base_fill.py $(CELL_GDS))

$(TOP_FILL)/belukha_fce.gds: $(TOP_FILL)/gds.inputs
	@echo "belukha_fce: GDS with metal fill"
	@$(PYTHON_EXE) $(GDS_SCRIPT) --def $(TOP_FILL)/final.def --out $(TOP_FILL)/metal.gds --map $(GDS_MAP) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(fill_macro_lefs) \
	  $(PARTITION_FILL)/port_partition.lef --gds $(CELL_GDS) $(PARTITION_FILL)/port_partition.gds \
	  --allow-empty 'RM_IHPSG13_.P_BITKIT_.*' > $(TOP_FILL)/gds.log 2>&1 || { tail -20 $(TOP_FILL)/gds.log; exit 1; }
	@tail -1 $(TOP_FILL)/gds.log
	@$(PYTHON_EXE) scripts/check_pin_reach.py --gds $(TOP_FILL)/metal.gds --def $(TOP_FILL)/final.def --block port_partition
	$(call base_fill,belukha_fce,$(TOP_FILL))

$(TOP_FILL)/abstract.inputs: $(TOP_FILL)/final.odb $(TOP_FILL)/final.spef $(BUILD)/belukha_fce/views.sdc $(TOP_FILL_VIEWS) FORCE
	$(call stamp,$< $(TOP_FILL)/final.spef $(BUILD)/belukha_fce/views.sdc $(TOP_FILL_VIEWS) $(FLOW_COMMON) flow/abstract.tcl)

$(TOP_FILL)/belukha_fce.lef $(TOP_FILL)/belukha_fce_slow.lib &: $(TOP_FILL)/abstract.inputs
	$(call folder_stage,belukha_fce,$(TOP_FILL),abstract,$(TOP_FILL)/final.odb,LIB_CORNER=slow \
	  VIEWS_SDC=$(BUILD)/belukha_fce/views.sdc VIEWS_SPEF=$(TOP_FILL)/final.spef \
	  EXTRA_LEFS="$(belukha_fce_fill_lefs)" EXTRA_LIBS="$(belukha_fce_fill_libs)")

$(TOP_FILL)/belukha_fce_typ.lib $(TOP_FILL)/belukha_fce_fast.lib: $(TOP_FILL)/belukha_fce_%.lib: $(TOP_FILL)/abstract.inputs
	$(call folder_stage,belukha_fce,$(TOP_FILL),abstract,$(TOP_FILL)/final.odb,LIB_CORNER=$* \
	  VIEWS_SDC=$(BUILD)/belukha_fce/views.sdc VIEWS_SPEF=$(TOP_FILL)/final.spef \
	  EXTRA_LEFS="$(belukha_fce_fill_lefs)" EXTRA_LIBS="$(belukha_fce_fill_libs)")

fill-views: fill-partition fill-top $(PARTITION_FILL)/unfilled.spef $(TOP_FILL)/unfilled.spef

# ----------------------------------------------------------------------------------------------------------------
# the project's own checks on the filled layouts

# The checks read a level's files from $(BUILD)/<level>/, here linked to the filled layouts, and the flat timing
# takes each corner's parasitics at sign-off's scale from $(BUILD)/signoff/<level>/. FILL_PARASITICS=unfilled gives
# the same extraction without fill, for comparison. The fill stage keeps the netlists, so the stuck-at patterns of
# the ATPG view and the simulations of the build folder serve here too.
FILL_PARASITICS ?= final
FILL_VIEW := $(FILL)/view$(if $(filter unfilled,$(FILL_PARASITICS)),_unfilled)
FILL_LINKED := $(foreach level,port_partition belukha_fce,$(foreach file,final.v final.def final.spef final.odb \
    final.inputs scan_chains.txt $(level).gds $(level).lef $(FILL_VIEW_CORNERS:%=$(level)_%.lib) gate.v floorplan.def,\
    $(FILL_VIEW)/$(level)/$(file)) $(foreach corner,slow fast,$(FILL_VIEW)/signoff/$(level)/parasitics/$(fill_spef_corner_$(corner)).spef) \
  $(FILL_VIEW)/signoff/$(level)/layout/final.v $(FILL_VIEW)/signoff/$(level)/layout/final.def)
FILL_CHECK_SETTINGS = BUILD=$(FILL_VIEW) $(foreach file,$(FILL_LINKED),-o $(file)) TIMING_FROM=signoff \
  POWER_DB_port_partition=$(FILL_VIEW)/port_partition/final.odb POWER_DB_belukha_fce=$(FILL_VIEW)/belukha_fce/final.odb

.PHONY: fill-view fill-checks fill-view-checks fill-netlists fill-negative flowcheck-fill fill-timing-unfilled

# Link the filled layouts under the levels' names, and write each timing corner's parasitics at sign-off's scale
fill-view: fill-views
	@rm -rf $(FILL_VIEW) && mkdir -p $(FILL_VIEW)
	@for level in port_partition belukha_fce; do \
	  mkdir -p $(FILL_VIEW)/$$level $(FILL_VIEW)/signoff/$$level/layout $(FILL_VIEW)/signoff/$$level/parasitics; \
	  for file in final.v final.def final.odb $$level.gds $$level.lef $(FILL_VIEW_CORNERS:%=$${level}_%.lib); do \
	    ln -s $(abspath $(BUILD))/$${level}_fill/$$file $(FILL_VIEW)/$$level/$$file; done; \
	  ln -s $(abspath $(BUILD))/$${level}_fill/$(FILL_PARASITICS).spef $(FILL_VIEW)/$$level/final.spef; \
	  ln -s $(abspath $(BUILD))/$${level}_fill/fill.inputs $(FILL_VIEW)/$$level/final.inputs; \
	  for file in gate.v floorplan.def; do ln -s $(abspath $(BUILD))/$$level/$$file $(FILL_VIEW)/$$level/$$file; done; \
	  ln -s $(abspath $(FILL_VIEW))/$$level/final.v $(FILL_VIEW)/signoff/$$level/layout/final.v; \
	  ln -s $(abspath $(FILL_VIEW))/$$level/final.def $(FILL_VIEW)/signoff/$$level/layout/final.def; \
	  $(foreach corner,slow fast,$(call fill_corner_spef,$(BUILD)/$${level}_fill/$(FILL_PARASITICS).spef,\
	    $(FILL_VIEW)/signoff/$$level/parasitics/$(fill_spef_corner_$(corner)).spef,$(corner)) > /dev/null &&) true; \
	done
	@ln -s $(abspath $(FILL_PARTITION_SOURCE))/scan_chains.txt $(FILL_VIEW)/port_partition/scan_chains.txt
	@ln -s $(abspath $(BUILD))/belukha_fce/scan_chains.txt $(FILL_VIEW)/belukha_fce/scan_chains.txt
	@ln -s $(abspath $(ATPG_VIEW))/atpg $(FILL_VIEW)/atpg
	@ln -s $(abspath $(BUILD))/gatesim $(FILL_VIEW)/gatesim
	@for file in $(FILL_LINKED); do test -e $$file || { echo "fill-view: $$file is missing"; exit 1; }; done
	@echo "fill-view: $(FILL_VIEW) links the filled layouts ($(FILL_PARASITICS) parasitics) for the checks"

# The fill stage keeps the netlists, so every check of the routed netlists holds for the filled layouts
fill-netlists: fill-views
	@for pair in port_partition:$(FILL_PARTITION_SOURCE) belukha_fce:$(FILL_TOP_SOURCE); do \
	  level=$${pair%%:*}; source=$${pair#*:}; \
	  cmp -s $$source/final.v $(BUILD)/$${level}_fill/final.v || \
	    { echo "fill-netlists: FAIL, the filled $$level's netlist differs from $$source's"; exit 1; }; \
	  echo "fill-netlists: $$level $$(sha256sum < $(BUILD)/$${level}_fill/final.v | cut -c1-12), as $$source's"; \
	done

# Floorplan and scan of the filled layouts
flowcheck-fill: fill-views
	python3 scripts/check_floorplan.py port_partition $(PARTITION_FILL)/final.def \
	  --floorplan $(BUILD)/port_partition/floorplan.def --chains $(FILL_PARTITION_SOURCE)/scan_chains.txt
	python3 scripts/check_floorplan.py belukha_fce $(TOP_FILL)/final.def --floorplan $(BUILD)/belukha_fce/floorplan.def \
	  --chains $(BUILD)/belukha_fce/scan_chains.txt --partition-lef $(PARTITION_FILL)/port_partition.lef

# The fill stage must stop on a fill that breaks the router's rules
fill-negative: $(FILL_PARTITION_SOURCE)/final.odb $(FILL_RULES) $(FILL_CRITICAL)
	@rm -rf $(FILL)/negative && mkdir -p $(FILL)/negative
	@echo "fill-negative: a Metal2 fill planted across the partition's core"
	@if ( DESIGN=port_partition BUILD_DIR=$(abspath $(FILL))/negative FLOW_DIR=$(abspath flow) \
	  STAGE_INPUT=$(FILL_PARTITION_SOURCE)/final.odb FLOW_SDC=$(BUILD)/port_partition/flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" EXTRA_LEFS= EXTRA_LIBS= PNR_THREADS=$(PNR_THREADS) \
	  $(call fill_settings,port_partition) FILL_PLANT_SHORT=1 \
	  $(call run_pnr,flow/fill.tcl,$(FILL)/negative/fill.log) ) > /dev/null; then \
	  echo "fill-negative: FAIL, the fill stage accepted the planted fill"; exit 1; fi
	@grep -h "fill: the router's check finds [1-9][0-9]* violations" $(FILL)/negative/fill.log || \
	  { echo "fill-negative: FAIL, the stage stopped, but not on the router's check"; tail -5 $(FILL)/negative/fill.log; \
	    exit 1; }
	@test ! -e $(FILL)/negative/final.odb || { echo "fill-negative: FAIL, the stage saved the bad layout"; exit 1; }
	@echo "fill-negative: refused"

# Flat timing, clock targets and hold share on the parasitics with fill, and shift IR drop on the filled databases
fill-view-checks: fill-view
	@status=0; \
	for check in timing-snapshot flat-timing clock-targets hold-buffers ir-shift; do \
	  $(MAKE) --no-print-directory $(FILL_CHECK_SETTINGS) $$check || { echo "fill-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The same flat timing on the extraction without fill, for comparison
fill-timing-unfilled:
	@$(MAKE) --no-print-directory FILL_PARASITICS=unfilled fill-view fill-timing

.PHONY: fill-timing
fill-timing:
	@$(MAKE) --no-print-directory $(FILL_CHECK_SETTINGS) timing-snapshot flat-timing clock-targets

fill-checks:
	@status=0; \
	for check in fill-netlists flowcheck-fill fill-negative fill-view-checks; do \
	  $(MAKE) --no-print-directory $$check || { echo "fill-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status
