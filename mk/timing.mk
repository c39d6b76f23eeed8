# Flat timing, clock targets and hold-repair share

TIMING_DIR := $(BUILD)/sta
TIMING_SNAPSHOT := $(TIMING_DIR)/snapshot
TIMING_THREADS := 3
TIMING_MODES := func shift capture bist
TIMING_CORNERS := slow fast
TIMING_BLOCKS := u_port0 u_port1 u_port2 u_port3
TIMING_SCRIPTS := scripts/flat_load.tcl

# Layouts to copy: signoff takes the sign-off run's netlist and its SPEF for each corner, which every check of the
# project reads, and build takes the flow's final files, whose one SPEF at nominal capacitance then serves both
# corners, for a look before sign-off has run. TIMING_FROM_<level> sets one level apart.
TIMING_FROM ?= signoff
timing_from = $(or $(TIMING_FROM_$(1)),$(TIMING_FROM))
timing_corner_slow := slow_1p08V_125C
timing_corner_fast := fast_1p32V_m40C
timing_sram_corner_slow := slow_1p08V_125C
timing_sram_corner_fast := fast_1p32V_m55C

# Targets of the clock trees
CLOCK_SKEW_LIMIT := 0.6
CLOCK_INSERTION_LIMIT := 5.1
CLOCK_PHASE_GAP := 4.0
clock_modes := func shift
clock_list_func := clk tck
clock_list_shift := test_clk shift_phase0 shift_phase1 shift_phase2 shift_phase3
clock_limits = CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
  CLOCK_PHASE_GAP=$(CLOCK_PHASE_GAP)

# Share of hold repair in the standard-cell area, below this
HOLD_LIMIT_PCT := 10
HOLD_PREFIX := hold
HOLD_LEVELS := port_partition belukha_fce

# Each mode's SDC files, from the top's sign-off configuration
timing_sdc_list = $(shell python3 -c 'import tomllib; config = tomllib.load(open("signoff/belukha_fce.common.toml", "rb")); \
  print(" ".join(next((mode["sdc"] for mode in config["mode"] if mode["name"] == "$(1)"), [])))')
$(foreach mode,$(TIMING_MODES),$(eval timing_sdc_$(mode) := $(call timing_sdc_list,$(mode))))

# Cell and SRAM views of one corner, the SRAMs' from the kit's folder as the flow reads them
timing_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(timing_corner_$(1)).lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(timing_sram_corner_$(1)).lib)

.PHONY: timing-snapshot flat-timing clock-targets hold-buffers timing-negative

# ----------------------------------------------------------------------------------------------------------------
# snapshot

timing_signoff = $(filter signoff,$(call timing_from,$(1)))
timing_source_v = $(if $(call timing_signoff,$(1)),$(BUILD)/signoff/$(1)/layout/final.v,$(BUILD)/$(1)/final.v)
timing_source_def = $(if $(call timing_signoff,$(1)),$(BUILD)/signoff/$(1)/layout/final.def,$(BUILD)/$(1)/final.def)
timing_source_spef = $(if $(call timing_signoff,$(1)),$(BUILD)/signoff/$(1)/parasitics/$(timing_corner_$(2)).spef,\
  $(BUILD)/$(1)/final.spef)
timing_sources = $(call timing_source_v,$(1)) $(call timing_source_def,$(1)) $(BUILD)/$(1)/gate.v \
  $(foreach corner,$(TIMING_CORNERS),$(call timing_source_spef,$(1),$(corner)))

# Copy the routed levels aside, so that a rebuild under way cannot change them between two sessions
timing-snapshot:
	@for file in $(foreach level,$(HOLD_LEVELS),$(call timing_sources,$(level))) $(PARTITION)/port_partition.lef; do \
	  [ -f $$file ] || { echo "timing-snapshot: no $$file"; exit 1; }; \
	done
	@rm -rf $(TIMING_SNAPSHOT) && mkdir -p $(addprefix $(TIMING_SNAPSHOT)/,$(HOLD_LEVELS))
	@$(foreach level,$(HOLD_LEVELS),\
	  cp -p $(call timing_source_v,$(level)) $(TIMING_SNAPSHOT)/$(level)/final.v && \
	  cp -p $(call timing_source_def,$(level)) $(TIMING_SNAPSHOT)/$(level)/final.def && \
	  cp -p $(BUILD)/$(level)/gate.v $(TIMING_SNAPSHOT)/$(level)/gate.v && \
	  $(foreach corner,$(TIMING_CORNERS),cp -p $(call timing_source_spef,$(level),$(corner)) \
	    $(TIMING_SNAPSHOT)/$(level)/$(corner).spef &&) \
	  echo "$(level) from $(call timing_from,$(level))" >> $(TIMING_SNAPSHOT)/source.txt &&) true
	@cp -p $(PARTITION)/port_partition.lef $(TIMING_SNAPSHOT)/port_partition/port_partition.lef
	@{ echo "copied $$(date -u '+%Y-%m-%d %H:%M UTC') at commit $$(git rev-parse --short HEAD)"; \
	  git status --short --untracked-files=no | sed 's/^/changed /'; \
	  cd $(TIMING_SNAPSHOT) && sha256sum */*.v */*.spef */*.def; } >> $(TIMING_SNAPSHOT)/source.txt
	@grep -v "^changed\|  " $(TIMING_SNAPSHOT)/source.txt

# A missing snapshot file is not made here
$(TIMING_SNAPSHOT)/%:
	@echo "timing: no $@, run make timing-snapshot first"; exit 1

# ----------------------------------------------------------------------------------------------------------------
# flat sessions of the top, one mode and corner each

# timing_command SCRIPT MODE CORNER OUT SETTINGS
timing_command = mkdir -p $(dir $(4)) && TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_THREADS=$(TIMING_THREADS) \
  TIMING_TOP=belukha_fce TIMING_LIBS="$(call timing_libs,$(3))" TIMING_SDC="$(timing_sdc_$(2))" \
  TIMING_BLOCK_INSTANCES="$(TIMING_BLOCKS)" TIMING_TOP_NETLIST=$(TIMING_SNAPSHOT)/belukha_fce/final.v \
  TIMING_TOP_SPEF=$(TIMING_SNAPSHOT)/belukha_fce/$(3).spef TIMING_BLOCK_NETLIST=$(TIMING_SNAPSHOT)/port_partition/final.v \
  TIMING_BLOCK_SPEF=$(TIMING_SNAPSHOT)/port_partition/$(3).spef TIMING_OUT=$(4) $(5) \
  $(call run_pnr,scripts/$(1).tcl,$(4).log)

# Run a session and show why it failed: timing_session SCRIPT MODE CORNER OUT SETTINGS
define timing_session
@echo "$(1): $(2) mode at the $(3) corner"
@( $(call timing_command,$(1),$(2),$(3),$(4),$(5)) ); status=$$?; grep -h "^$(1): FAIL" $(4).log; exit $$status
endef

timing_inputs := $(addprefix $(TIMING_SNAPSHOT)/,belukha_fce/final.v port_partition/final.v)
timing_spefs = $(addprefix $(TIMING_SNAPSHOT)/,belukha_fce/$(1).spef port_partition/$(1).spef)

# Print the summaries under a header, and fail if any holds a miss: timing_judge NAME HEADER FILES
timing_met = ! grep -qE " MISS( |$$)" $(1)
define timing_judge
@echo "$(2)"
@cat $(3)
@if $(call timing_met,$(3)); then echo "$(1): every target met"; \
  else echo "$(1): $$(cat $(3) | grep -cE " MISS( |$$)") targets missed"; exit 1; fi
endef

define flat_rule
$(TIMING_DIR)/flat/$(1)_$(2).summary: scripts/flat_timing.tcl $(TIMING_SCRIPTS) $(timing_inputs) $(call timing_spefs,$(2)) \
  $(timing_sdc_$(1))
	$$(call timing_session,flat_timing,$(1),$(2),$(TIMING_DIR)/flat/$(1)_$(2))
endef

define clock_rule
$(TIMING_DIR)/clock/$(1)_$(2).summary: scripts/clock_targets.tcl $(TIMING_SCRIPTS) $(timing_inputs) \
  $(call timing_spefs,$(2)) $(timing_sdc_$(1))
	$$(call timing_session,clock_targets,$(1),$(2),$(TIMING_DIR)/clock/$(1)_$(2),\
	  TIMING_CLOCKS="$(clock_list_$(1))" $(clock_limits))
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))
$(foreach mode,$(clock_modes),$(foreach corner,$(TIMING_CORNERS),$(eval $(call clock_rule,$(mode),$(corner)))))

FLAT_SUMMARIES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(TIMING_DIR)/flat/$(mode)_$(corner).summary))
CLOCK_SUMMARIES := $(foreach mode,$(clock_modes),$(foreach corner,$(TIMING_CORNERS),\
  $(TIMING_DIR)/clock/$(mode)_$(corner).summary))

# Column heads of the tables
flat_head := mode     corner check     slack       TNS  ends    verdict worst path
clock_head := kind  mode     corner clock         group     flops    early    late  spread  verdict (phases: next, \
  latest, earliest, apart)
hold_head := level             cells  area (um2)  hold*  area (um2)  swap  area (um2)   share

# Print each missed check's worst path in full above the table
flat-timing: $(FLAT_SUMMARIES)
	@cat $^ | awk '$$7 == "MISS" { print $$1 "_" $$2 "_" $$3 }' | while read -r check; do \
	  echo "flat-timing: worst path of $$check"; sed -n '/^Startpoint/,/slack (/p' $(TIMING_DIR)/flat/$$check.rpt; \
	done
	$(call timing_judge,flat-timing,$(flat_head),$^)

clock-targets: $(CLOCK_SUMMARIES)
	$(call timing_judge,clock-targets,$(clock_head),$^)

# ----------------------------------------------------------------------------------------------------------------
# hold repair share of each level

hold_lefs_port_partition = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef))
hold_lefs_belukha_fce = $(hold_lefs_port_partition) $(TIMING_SNAPSHOT)/port_partition/port_partition.lef

# hold_run LEVEL OUT SETTINGS
hold_run = HOLD_LEVEL=$(1) HOLD_PREFIX=$(HOLD_PREFIX) HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) HOLD_LEFS="$(hold_lefs_$(1))" \
  HOLD_DEF=$(TIMING_SNAPSHOT)/$(1)/final.def HOLD_BEFORE=$(TIMING_SNAPSHOT)/$(1)/gate.v HOLD_OUT=$(2) $(3) \
  $(call run_pnr,scripts/hold_buffers.tcl,$(2).log)

$(TIMING_DIR)/hold/%.summary: scripts/hold_buffers.tcl $(TIMING_SNAPSHOT)/%/final.def $(TIMING_SNAPSHOT)/%/gate.v
	@mkdir -p $(dir $@)
	@echo "hold_buffers: $*"
	@( $(call hold_run,$*,$(TIMING_DIR)/hold/$*) ); status=$$?; grep -h "^hold_buffers: FAIL" $(TIMING_DIR)/hold/$*.log; \
	  exit $$status

hold-buffers: $(HOLD_LEVELS:%=$(TIMING_DIR)/hold/%.summary)
	$(call timing_judge,hold-buffers,$(hold_head),$^)

# ----------------------------------------------------------------------------------------------------------------
# bad inputs, each of which must be refused

# expect_fail NAME FILE PATTERN COMMAND
define expect_fail
@echo "timing-negative: $(1)"
@if ( $(4) ) > /dev/null 2>&1; then echo "timing-negative: $(1) was not refused"; exit 1; fi
@grep -h -E "$(3)" $(2) || { echo "timing-negative: $(1) failed, but not as expected"; exit 1; }
endef

NEGATIVE_DIR := $(TIMING_DIR)/negative

timing-negative: $(timing_inputs) $(call timing_spefs,slow) $(HOLD_LEVELS:%=$(TIMING_SNAPSHOT)/%/final.def)
	@rm -rf $(NEGATIVE_DIR)
	$(call expect_fail,flat timing without the partition's SPEF,$(NEGATIVE_DIR)/no_spef.log,FAIL: no file,\
	  $(call timing_command,flat_timing,func,slow,$(NEGATIVE_DIR)/no_spef,TIMING_BLOCK_SPEF=$(NEGATIVE_DIR)/missing.spef))
	$(call expect_fail,flat timing with u_port3 left without its SPEF,$(NEGATIVE_DIR)/one_copy_bare.log,\
	  FAIL: .*drivers without parasitics,$(call timing_command,flat_timing,func,slow,$(NEGATIVE_DIR)/one_copy_bare,\
	  TIMING_BLOCK_INSTANCES="u_port0 u_port1 u_port2"))
	$(call expect_fail,flat timing without clocks,$(NEGATIVE_DIR)/no_clocks.log,FAIL: no setup paths,\
	  $(call timing_command,flat_timing,func,slow,$(NEGATIVE_DIR)/no_clocks,TIMING_SDC=tests/cases/timing_no_clocks.sdc))
	$(call expect_fail,flat timing with clk at 4 ns,$(NEGATIVE_DIR)/fast_clock.summary,MISS,\
	  $(call timing_command,flat_timing,func,slow,$(NEGATIVE_DIR)/fast_clock,\
	  TIMING_SDC="tests/cases/timing_fast_clock.sdc $(filter-out %/clocks_core.sdc,$(timing_sdc_func))") \
	  && $(call timing_met,$(NEGATIVE_DIR)/fast_clock.summary))
	$(call expect_fail,clock targets for a clock that the mode lacks,$(NEGATIVE_DIR)/no_clock.log,FAIL: no clock,\
	  $(call timing_command,clock_targets,func,slow,$(NEGATIVE_DIR)/no_clock,TIMING_CLOCKS=core_clock $(clock_limits)))
	$(call expect_fail,clock targets with a skew limit of 0.1 ns,$(NEGATIVE_DIR)/tight_skew.summary,MISS,\
	  $(call timing_command,clock_targets,func,slow,$(NEGATIVE_DIR)/tight_skew,TIMING_CLOCKS=clk $(clock_limits) \
	  CLOCK_SKEW_LIMIT=0.1) && $(call timing_met,$(NEGATIVE_DIR)/tight_skew.summary))
	$(call expect_fail,hold share against a netlist without cells,$(NEGATIVE_DIR)/no_cells.log,FAIL: .*no cell instances,\
	  mkdir -p $(NEGATIVE_DIR) && $(call hold_run,port_partition,$(NEGATIVE_DIR)/no_cells,HOLD_BEFORE=tests/cases/hold_no_cells.v))
	$(call expect_fail,hold share under a limit of 0.5%,$(NEGATIVE_DIR)/tight_share.summary,MISS,\
	  $(call hold_run,port_partition,$(NEGATIVE_DIR)/tight_share,HOLD_LIMIT_PCT=0.5) \
	  && $(call timing_met,$(NEGATIVE_DIR)/tight_share.summary))
	@echo "timing-negative: every bad input refused"
