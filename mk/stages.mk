# Stages and view folders shared by the fill stage and the checks

# Run a stage in a folder of its own: folder_stage LEVEL FOLDER SCRIPT INPUT [SETTINGS]
define folder_stage
@echo "$(1): $(notdir $(3)) stage in $(notdir $(2))"
@DESIGN=$(1) BUILD_DIR=$(abspath $(2)) FLOW_DIR=$(abspath flow) NETLIST=$(BUILD)/$(1)/synth.v STAGE_INPUT=$(4) \
  FLOW_SDC=$(BUILD)/$(1)/flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  EXTRA_LEFS="$($(1)_lefs)" EXTRA_LIBS="$($(1)_libs)" PNR_THREADS=$(PNR_THREADS) $(5) \
  $(call run_pnr,flow/$(3).tcl,$(2)/$(notdir $(3)).log)
@if grep -E "$(PNR_LOG_FAILURES)" $(2)/$(notdir $(3)).log; then \
  echo "$(3): the constraints name objects that do not exist"; exit 1; fi
endef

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
# stuck-at patterns of the release's netlists

# The patterns and their checks read a level's files from $(BUILD)/<level>/, and run in a view folder that links the
# release's files under those names, so that they can run beside the checks of the build folder
ATPG_VIEW := $(BUILD)/atpg_view
ATPG_VIEW_FILES := final.v final.def final.spef final.odb final.inputs scan_chains.txt gate.v floorplan.def
ATPG_LINKED := $(foreach level,port_partition belukha_fce,$(ATPG_VIEW_FILES:%=$(ATPG_VIEW)/$(level)/%))
ATPG_VIEW_SETTINGS = BUILD=$(ATPG_VIEW) $(foreach file,$(ATPG_LINKED),-o $(file))

.PHONY: atpg-view atpg-release

# Link the built levels; the views are built first by the caller, since a second make on them beside another would
# race on their stamps
atpg-view:
	@rm -rf $(ATPG_VIEW)/port_partition $(ATPG_VIEW)/belukha_fce
	@for level in port_partition belukha_fce; do \
	  mkdir -p $(ATPG_VIEW)/$$level; \
	  for file in $(ATPG_VIEW_FILES); do ln -s $(abspath $(BUILD))/$$level/$$file $(ATPG_VIEW)/$$level/$$file; done; \
	done
	@for file in $(ATPG_LINKED); do test -e $$file || { echo "atpg-view: $$file is missing"; exit 1; }; done
	@echo "atpg-view: $(ATPG_VIEW) links the release's netlists and chains"

atpg-release: atpg-view
	@status=0; \
	for check in gatesim-netlists $(ATPG_CHECKS); do \
	  $(MAKE) --no-print-directory $(ATPG_VIEW_SETTINGS) $$check || { echo "atpg-release: $$check failed"; status=1; }; \
	done; \
	exit $$status
