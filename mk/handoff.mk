# Hand-off set of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_NEW := $(BUILD)/handoff.partial
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := port_partition belukha_fce
HANDOFF_MODES := func shift capture bist
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS := 4
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_LAYOUTS ?= release 1.6 without fill

# Files of a level: GDS, LEF, Liberty at three corners, netlist, SPEF and an SDC for each mode
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).gds $(level)/$(level).lef \
  $(HANDOFF_CORNERS:%=$(level)/$(level)_%.lib) $(level)/$(level).v $(level)/$(level).spef \
  $(HANDOFF_MODES:%=$(level)/$(level)_%.sdc)) scan/belukha_fce_scan_chains.txt \
  simulation/sim_scan_summary.txt simulation/sim_bist_summary.txt \
  test/belukha_fce_patterns.txt test/belukha_fce_pins.txt test/belukha_fce_faults.txt

# Each mode's SDC files, as the level's sign-off configuration lists them
handoff_sdc = $(shell python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
  print(" ".join(next((mode["sdc"] for mode in config["mode"] if mode["name"] == sys.argv[2]), [])))' \
  signoff/$(1).common.toml $(2))

# Cells and SRAMs of a corner from the kit, and at the top the partition's own view from the set
handoff_cell_corner_slow := slow_1p08V_125C
handoff_cell_corner_typ := typ_1p20V_25C
handoff_cell_corner_fast := fast_1p32V_m40C
handoff_sram_corner_slow := slow_1p08V_125C
handoff_sram_corner_typ := typ_1p20V_25C
handoff_sram_corner_fast := fast_1p32V_m55C
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_cell_corner_$(2)).lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(handoff_sram_corner_$(2)).lib) \
  $(if $(filter belukha_fce,$(1)),$(HANDOFF_NEW)/port_partition/port_partition_$(2).lib)

# A timing session on a level of the set: handoff_session SCRIPT LEVEL MODE LOG SETTINGS
handoff_session = HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_NETLIST=$(HANDOFF_NEW)/$(2)/$(2).v \
  HANDOFF_SPEF=$(HANDOFF_NEW)/$(2)/$(2).spef HANDOFF_LIBS_SLOW="$(call handoff_libs,$(2),slow)" \
  HANDOFF_LIBS_TYP="$(call handoff_libs,$(2),typ)" HANDOFF_LIBS_FAST="$(call handoff_libs,$(2),fast)" \
  HANDOFF_FIGURES=$(HANDOFF_WORK)/$(2)_$(3).figures $(5) \
  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/$(1).tcl > $(4) 2>&1

# Copy a level's final files under the names of the set
define handoff_copy
@echo "handoff: copying $(1)"
@cp $(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/$(1).lef $(HANDOFF_CORNERS:%=$(BUILD)/$(1)/$(1)_%.lib) $(HANDOFF_NEW)/$(1)/
@cp $(BUILD)/$(1)/final.v $(HANDOFF_NEW)/$(1)/$(1).v
@cp $(BUILD)/$(1)/final.spef $(HANDOFF_NEW)/$(1)/$(1).spef

endef

# Write a mode's SDC from the sign-off's files, then read it back in a fresh session
define handoff_sdc_rule
@( $(call handoff_session,handoff_sdc,$(1),$(2),$(HANDOFF_WORK)/$(1)_$(2)_write.log,\
  HANDOFF_SDC="$(call handoff_sdc,$(1),$(2))" HANDOFF_OUT=$(HANDOFF_NEW)/$(1)/$(1)_$(2).sdc) ); status=$$?; \
  grep -h "^handoff" $(HANDOFF_WORK)/$(1)_$(2)_write.log; exit $$status
@( $(call handoff_session,handoff_check,$(1),$(2),$(HANDOFF_WORK)/$(1)_$(2)_check.log,\
  HANDOFF_CHECK_SDC=$(HANDOFF_NEW)/$(1)/$(1)_$(2).sdc) ); status=$$?; \
  grep -h "^handoff" $(HANDOFF_WORK)/$(1)_$(2)_check.log; exit $$status

endef

.PHONY: handoff handoff-unfilled handoff-set handoff-negative

# Build both levels and the fill stage to their views, then collect the set from the filled layouts, which the fill
# stage's view folder gives under the levels' names. The patterns come from the ATPG view of the same netlists,
# which the fill stage keeps, and the simulation summaries from the build folder.
handoff: views-partition views-top fill-view
	@$(MAKE) --no-print-directory fill-netlists
	@$(MAKE) --no-print-directory atpg-view
	@$(MAKE) --no-print-directory $(ATPG_VIEW_SETTINGS) gatesim-netlists atpg
	@$(MAKE) --no-print-directory $(FILL_CHECK_SETTINGS) HANDOFF=$(abspath $(BUILD))/handoff \
	  HANDOFF_LAYOUTS="release 1.6 with fill (build/port_partition_fill, build/belukha_fce_fill), parasitics with the fill joined to VSS" \
	  handoff-set

# The set without fill, from the levels' own folders
handoff-unfilled: views-partition views-top
	@$(MAKE) --no-print-directory handoff-set

# The set from the levels as they stand, without building anything. The simulation summaries come from the last
# sim-scan and sim-bist, which must have run on the same netlists and description. The set is gathered aside and
# takes the place of the last one only once every check has passed.
handoff-set:
	@for level in $(HANDOFF_LEVELS); do \
	  for file in $$level.gds $$level.lef $(HANDOFF_CORNERS:%=$${level}_%.lib) final.v final.spef scan_chains.txt; do \
	    test -s $(BUILD)/$$level/$$file || { echo "handoff: FAIL: no $(BUILD)/$$level/$$file"; exit 1; }; \
	  done; \
	done
	@for file in patterns.txt pins.txt report.txt model.inputs; do \
	  test -s $(BUILD)/atpg/$$file || { echo "handoff: FAIL: no $(BUILD)/atpg/$$file, run the pattern generation first"; \
	    exit 1; }; \
	done
	@for level in $(HANDOFF_LEVELS); do \
	  grep -q "^$$(sha256sum < $(BUILD)/$$level/final.v | cut -d' ' -f1) " $(BUILD)/atpg/model.inputs || \
	    { echo "handoff: FAIL: the patterns in $(BUILD)/atpg were not made from $(BUILD)/$$level/final.v"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_NEW) $(HANDOFF_WORK)
	@mkdir -p $(addprefix $(HANDOFF_NEW)/,$(HANDOFF_LEVELS) scan simulation test) $(HANDOFF_WORK)
	@cp $(BUILD)/atpg/patterns.txt $(HANDOFF_NEW)/test/belukha_fce_patterns.txt
	@cp $(BUILD)/atpg/pins.txt $(HANDOFF_NEW)/test/belukha_fce_pins.txt
	@cp $(BUILD)/atpg/report.txt $(HANDOFF_NEW)/test/belukha_fce_faults.txt
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_copy,$(level)))
	@python3 scripts/scan_description.py --top-chains $(BUILD)/belukha_fce/scan_chains.txt \
	  --partition-chains $(BUILD)/port_partition/scan_chains.txt --top-netlist $(BUILD)/belukha_fce/final.v \
	  -o $(HANDOFF_NEW)/scan/belukha_fce_scan_chains.txt
	@python3 scripts/handoff_simulations.py --summary scan=$(GATESIM_DIR)/scan/summary.txt \
	  --summary bist=$(GATESIM_DIR)/bist/summary.txt \
	  $(foreach level,$(HANDOFF_LEVELS),--netlist $(level)=$(HANDOFF_NEW)/$(level)/$(level).v) \
	  --description $(HANDOFF_NEW)/scan/belukha_fce_scan_chains.txt --out $(HANDOFF_NEW)/simulation
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_rule,$(level),$(mode))))
	@python3 scripts/handoff_manifest.py --set $(HANDOFF_NEW) --rules $(HANDOFF_RULES) --expect $(words $(HANDOFF_FILES)) \
	  --layouts "$(HANDOFF_LAYOUTS)"
	@for file in $(HANDOFF_FILES) MANIFEST; do \
	  test -s $(HANDOFF_NEW)/$$file || { echo "handoff: FAIL: the set lacks $$file"; exit 1; }; \
	done
	@rm -rf $(HANDOFF) && mv $(HANDOFF_NEW) $(HANDOFF)
	@echo "handoff: $(words $(HANDOFF_FILES)) files and MANIFEST in $(HANDOFF)"

# The SDC check must refuse a name that matches nothing in the netlist, and a missing SPEF
HANDOFF_NEGATIVE := $(BUILD)/handoff_negative

handoff-negative:
	@for file in final.v final.spef; do \
	  test -s $(BUILD)/port_partition/$$file || { echo "handoff-negative: no $(BUILD)/port_partition/$$file"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)
	@echo "handoff-negative: an SDC that names a register the partition lacks"
	@if ( $(call handoff_session,handoff_check,port_partition,func,$(HANDOFF_NEGATIVE)/unmatched.log,\
	  HANDOFF_CHECK_SDC=tests/cases/handoff_unmatched.sdc HANDOFF_NETLIST=$(BUILD)/port_partition/final.v \
	  HANDOFF_SPEF=$(BUILD)/port_partition/final.spef HANDOFF_FIGURES=$(HANDOFF_NEGATIVE)/none.figures) ); then \
	  echo "handoff-negative: the unmatched name was not refused"; exit 1; fi
	@grep -h "handoff_check: FAIL: .*read_sdc .*not found" $(HANDOFF_NEGATIVE)/unmatched.log || \
	  { echo "handoff-negative: the check failed, but not on the unmatched name"; tail -5 $(HANDOFF_NEGATIVE)/unmatched.log; \
	    exit 1; }
	@echo "handoff-negative: the same SDC without its SPEF"
	@if ( $(call handoff_session,handoff_check,port_partition,func,$(HANDOFF_NEGATIVE)/no_spef.log,\
	  HANDOFF_CHECK_SDC=tests/cases/handoff_unmatched.sdc HANDOFF_NETLIST=$(BUILD)/port_partition/final.v \
	  HANDOFF_SPEF=$(HANDOFF_NEGATIVE)/missing.spef HANDOFF_FIGURES=$(HANDOFF_NEGATIVE)/none.figures) ); then \
	  echo "handoff-negative: the missing SPEF was not refused"; exit 1; fi
	@grep -h "handoff_check: FAIL: .*no file .*missing.spef" $(HANDOFF_NEGATIVE)/no_spef.log || \
	  { echo "handoff-negative: the check failed, but not on the missing SPEF"; exit 1; }
	@echo "handoff-negative: every bad input refused"
