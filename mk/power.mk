# Power estimate and shift IR drop

POWER_DIR := $(BUILD)/power
POWER_THREADS := 4
POWER_CORNERS := typ slow
POWER_LEVELS := port_partition belukha_fce

# Databases to estimate, read in place and never rebuilt from here
POWER_DB_port_partition ?= $(PARTITION)/place.odb
POWER_DB_belukha_fce ?= $(TOP)/place.odb

# The partition instance whose activity stands for the partition
POWER_PORT ?= u_port0
vcd_scope_port_partition := belukha_fce_tb.dut.$(POWER_PORT)
vcd_scope_belukha_fce := belukha_fce_tb.dut

# Random fill: each scan flop toggles with probability 0.5 a shift clock, the top on phase 0
SHIFT_FILL_ACTIVITY := 0.5
shift_clock_port_partition := clk
shift_clock_belukha_fce := shift_phase0

# Share of shift clocks on which every SRAM makes a write-through access (write and read enabled) through its BIST
# port. The BIST step registers shift like any scan flop, so a load can keep them all high, and a write-through
# access costs the most energy a clock of any access in the kit's Liberty.
SHIFT_BIST_DUTY := 1.0

# A register output without its own activity counts as missing
MIN_ANNOTATED_PCT := 90

# Drop budget: 2% of the supply at 1.25 times the higher power, shared between the levels
IR_SCALE := 1.25
IR_SUPPLY_V := 1.2
IR_SHARE_PCT_port_partition := 0.75
IR_SHARE_PCT_belukha_fce := 1.25
ir_block_port_partition :=
ir_block_belukha_fce := port_partition

# The top reads the partition's abstract of the same corner
power_lefs_port_partition =
power_lefs_belukha_fce = $(abspath $(PARTITION)/port_partition.lef)
power_libs_port_partition =
power_libs_belukha_fce = $(abspath $(PARTITION)/port_partition_$(1).lib)

# A mode's SDC files, and the top's supply taps as Tcl lists, from the sign-off configurations
mode_sdc = $(shell python3 -c 'import tomllib; config = tomllib.load(open("signoff/$(1).common.toml", "rb")); \
  print(" ".join(next(mode["sdc"] for mode in config["mode"] if mode["name"] == "$(2)")))')
supply_taps = $(shell python3 -c 'import tomllib; config = tomllib.load(open("signoff/$(1).common.toml", "rb")); \
  print(" ".join("{%s %s %s}" % tuple(tap) for tap in config.get("power", {}).get("sources", {}).get("$(2)", [])))')

# Settings that every layout session of these targets takes
power_session = DESIGN=$(1) BUILD_DIR=$(abspath $(POWER_DIR)/$(1)) FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) \
  SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" EXTRA_LEFS="$(power_lefs_$(1))" \
  EXTRA_LIBS="$(call power_libs_$(1),$(2))" LIB_CORNER=$(2) PNR_THREADS=$(POWER_THREADS)

.PHONY: power-trace power-estimate ir-shift ir-shift-partition ir-shift-top ir-shift-negative ir-taps

# ----------------------------------------------------------------------------------------------------------------
# workload activity

power-trace: $(POWER_DIR)/trace/workload.vcd

$(POWER_DIR)/trace/workload.vcd: $(BENCH_DIR)/simulator.f $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(dir $@)
	@echo "power: workload run with every signal dumped"
	@$(call bench_trace_run,$<,$(BENCH_TOP),$(BENCH_SEED),+test=workload +period_ns=$(BENCH_PERIOD_NS),$@) \
	  > $(POWER_DIR)/trace/workload.log 2>&1; \
	grep -q "^BENCH PASS" $(POWER_DIR)/trace/workload.log || \
	  { tail -5 $(POWER_DIR)/trace/workload.log; rm -f $@; echo "power: the workload run failed"; exit 1; }
	@grep -h "^FIGURE traffic" $(POWER_DIR)/trace/workload.log

# Rename the signals below a level's instance as the flat netlist names them, and keep the traffic window
$(POWER_DIR)/%/workload.vcd: $(POWER_DIR)/trace/workload.vcd scripts/flatten_vcd.py
	@mkdir -p $(dir $@)
	@python3 scripts/flatten_vcd.py $(vcd_scope_$*) $< $@ --window-ns \
	  $$(awk '/^FIGURE traffic_start_ns/ { print $$3 }' $(POWER_DIR)/trace/workload.log) \
	  $$(awk '/^FIGURE traffic_end_ns/ { print $$3 }' $(POWER_DIR)/trace/workload.log)

# ----------------------------------------------------------------------------------------------------------------
# power of each level, mode and corner

$(POWER_DIR)/%/database.inputs: FORCE
	$(call stamp,$(POWER_DB_$*) $(power_lefs_$*) $(foreach corner,$(POWER_CORNERS),$(call power_libs_$*,$(corner))) \
	  $(call mode_sdc,$*,func) $(call mode_sdc,$*,shift),$(POWER_DB_$*) $(SHIFT_FILL_ACTIVITY) $(SHIFT_BIST_DUTY))

# power_run LEVEL MODE CORNER
define power_run
@echo "$(1): $(2) power at $(3)"
@$(call power_session,$(1),$(3)) POWER_DB=$(POWER_DB_$(1)) POWER_MODE=$(2) POWER_SDC="$(call mode_sdc,$(1),$(2))" \
  POWER_OUT=$(POWER_DIR)/$(1)/$(2)_$(3) POWER_VCD=$(POWER_DIR)/$(1)/workload.vcd \
  POWER_SCOPE=$(subst .,/,$(vcd_scope_$(1))) POWER_SHIFT_CLOCK=$(shift_clock_$(1)) \
  POWER_SHIFT_ACTIVITY=$(SHIFT_FILL_ACTIVITY) POWER_SHIFT_BIST_DUTY=$(SHIFT_BIST_DUTY) \
  POWER_MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT) \
  POWER_BLOCK_MASTER=$(ir_block_$(1)) $(call run_pnr,scripts/power_estimate.tcl,$(POWER_DIR)/$(1)/$(2)_$(3).log)
@grep -h "register outputs annotated\|power_estimate: .* mW" $(POWER_DIR)/$(1)/$(2)_$(3).log
endef

define power_rule
$(POWER_DIR)/$(1)/$(2)_$(3).summary: scripts/power_estimate.tcl $(POWER_DIR)/$(1)/database.inputs \
  $(if $(filter func,$(2)),$(POWER_DIR)/$(1)/workload.vcd)
	$$(call power_run,$(1),$(2),$(3))
endef

$(foreach level,$(POWER_LEVELS),$(foreach mode,func shift,$(foreach corner,$(POWER_CORNERS),\
  $(eval $(call power_rule,$(level),$(mode),$(corner))))))

POWER_SUMMARIES := $(foreach level,$(POWER_LEVELS),$(foreach mode,func shift,$(foreach corner,$(POWER_CORNERS),\
  $(POWER_DIR)/$(level)/$(mode)_$(corner).summary)))

power-estimate: $(POWER_SUMMARIES)
	@python3 scripts/power_table.py $(POWER_DIR) --corners $(POWER_CORNERS)

# ----------------------------------------------------------------------------------------------------------------
# static IR drop at both powers

# ir_run LEVEL DATABASE SHARE_PCT NAME [SCALE] [MODE]
ir_run = $(call power_session,$(1),typ) IR_DB=$(2) IR_SHARE_PCT=$(3) IR_SCALE=$(or $(5),$(IR_SCALE)) IR_SUPPLY_V=$(IR_SUPPLY_V) \
  IR_MODE=$(6) \
  IR_FUNC=$(POWER_DIR)/$(1)/func_typ.summary IR_SHIFT=$(POWER_DIR)/$(1)/shift_typ.summary \
  IR_BLOCK_MASTER=$(ir_block_$(1)) IR_BLOCK_FUNC=$(POWER_DIR)/port_partition/func_typ.summary \
  IR_BLOCK_SHIFT=$(POWER_DIR)/port_partition/shift_typ.summary IR_MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT) \
  IR_SOURCES_VDD="$(call supply_taps,$(1),VDD)" IR_SOURCES_VSS="$(call supply_taps,$(1),VSS)" \
  IR_OUT=$(POWER_DIR)/$(1)/$(4) $(call run_pnr,scripts/ir_shift.tcl,$(POWER_DIR)/$(1)/$(4).log)

ir_report = grep -h "^ir_shift: " $(POWER_DIR)/$(1)/$(2).log | grep -v "ir_shift: FAIL"

partition_powers := $(POWER_DIR)/port_partition/func_typ.summary $(POWER_DIR)/port_partition/shift_typ.summary
top_powers := $(POWER_DIR)/belukha_fce/func_typ.summary $(POWER_DIR)/belukha_fce/shift_typ.summary

ir-shift: ir-shift-partition ir-shift-top

ir-shift-partition: $(partition_powers)
	@echo "port_partition: static IR drop at $(IR_SCALE) times the functional and the shift power"
	@( $(call ir_run,port_partition,$(POWER_DB_port_partition),$(IR_SHARE_PCT_port_partition),ir_shift) ); \
	status=$$?; $(call ir_report,port_partition,ir_shift); exit $$status

ir-shift-top: $(top_powers) $(partition_powers)
	@echo "belukha_fce: static IR drop at $(IR_SCALE) times the functional and the shift power"
	@( $(call ir_run,belukha_fce,$(POWER_DB_belukha_fce),$(IR_SHARE_PCT_belukha_fce),ir_shift) ); \
	status=$$?; $(call ir_report,belukha_fce,ir_shift); exit $$status

# The check must refuse a drop over a share of 0.01%, and a database that does not exist
ir-shift-negative: $(partition_powers)
	@echo "ir-shift-negative: a share of 0.01% must fail on the drop"
	@if ( $(call ir_run,port_partition,$(POWER_DB_port_partition),0.01,negative_share) ) > /dev/null; then \
	  echo "ir-shift-negative: the check passed a share of 0.01%"; exit 1; fi
	@grep -q "ir_shift: FAIL: .* exceeds" $(POWER_DIR)/port_partition/negative_share.log || \
	  { echo "ir-shift-negative: the check failed, but not on the drop"; exit 1; }
	@grep -h "ir_shift: FAIL" $(POWER_DIR)/port_partition/negative_share.log
	@echo "ir-shift-negative: a missing database must fail"
	@if ( $(call ir_run,port_partition,$(POWER_DIR)/port_partition/missing.odb,0.75,negative_database) ) \
	  > /dev/null; then echo "ir-shift-negative: the check ran without a database"; exit 1; fi
	@grep -q "ir_shift: FAIL: no database" $(POWER_DIR)/port_partition/negative_database.log || \
	  { echo "ir-shift-negative: the check failed, but not on the missing database"; exit 1; }
	@grep -h "ir_shift: FAIL" $(POWER_DIR)/port_partition/negative_database.log
	@echo "ir-shift-negative: both bad inputs refused"

# Current through each supply tap of the top at its functional and at its shift power, unscaled
ir-taps: $(top_powers) $(partition_powers)
	@for mode in func shift; do \
	  echo "belukha_fce: supply tap currents at the $$mode power"; \
	  ( $(call ir_run,belukha_fce,$(POWER_DB_belukha_fce),$(IR_SHARE_PCT_belukha_fce),ir_taps_$$mode,1,$$mode) ); \
	  status=$$?; grep -h "^ir_shift: .*\(tap\|power\)" $(POWER_DIR)/belukha_fce/ir_taps_$$mode.log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done
