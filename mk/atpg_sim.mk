# Stuck-at pattern simulations

ATPG_PATTERNS ?=
ATPG_SAMPLE ?=
ATPG_SIM_DIR ?= $(BUILD)/atpg/sim
ATPG_SERIAL_PATTERNS := 32
ATPG_FAULT_JOBS := 4
ATPG_FAULT_IDS ?=
ATPG_CHAIN_IDS ?=

# This file is read ahead of gatesim.mk, so everything that names its variables is expanded in recipes only
ATPG_TB = $(GATESIM_TESTS)/atpg_tb.sv
ATPG_BENCH = python3 $(GATESIM_TESTS)/atpg_bench.py
ATPG_LEVELS = --top-netlist $(GATESIM_DIR)/belukha_fce/final.v --partition-netlist $(GATESIM_DIR)/port_partition/final.v
ATPG_CELLS = --cells $(KIT_CELL_DIR)/sg13g2_stdcell.v $(GATESIM_SRAM_MODELS)

.PHONY: sim-atpg-serial sim-atpg sim-atpg-faults sim-atpg-faults-refine sim-atpg-negative atpg-fault-runs atpg-chain-runs

# Long pattern runs keep their threads steady
sim-atpg-serial sim-atpg sim-atpg-faults sim-atpg-faults-refine atpg-fault-runs atpg-fault-% atpg-chain-runs \
  atpg-chain-% sim-atpg-negative: \
  GATESIM_STEADY = $(gatesim_steady_option)

# Make sure of the netlists and the description, then write a run's includes and pattern memories
# atpg_bench FOLDER [OPTIONS]
define atpg_bench
@[ -n "$(ATPG_PATTERNS)" ] || { echo "ATPG FAIL: no pattern file, set ATPG_PATTERNS"; exit 1; }
@$(MAKE) -s --no-print-directory $(GATESIM_NETLISTS) $(GATESIM_DESCRIPTION)
@mkdir -p $(1)
@$(ATPG_BENCH) bench --patterns $(ATPG_PATTERNS) --description $(GATESIM_DESCRIPTION) $(ATPG_LEVELS) $(2) \
  -o $(1)/bench
endef

# Run the testbench on a file list, then show its counted verdict or its first mismatches
# atpg_run NAME FILE_LIST LOG PLUSARGS
atpg_run = ( $(call gatesim_check,$(1),$(2),atpg_tb,$(3),$(4)) ); status=$$?; \
  grep -m 10 -E "^MISMATCH|^ATPG PASS [0-9]" $(3); exit $$status

sim-atpg-serial:
	$(call atpg_bench,$(ATPG_SIM_DIR)/serial,--serial-only)
	$(call gatesim_list,$(ATPG_SIM_DIR)/serial/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(ATPG_TB),$(ATPG_SIM_DIR)/serial/bench)
	@$(call atpg_run,sim-atpg-serial,$(ATPG_SIM_DIR)/serial/files.f,$(ATPG_SIM_DIR)/serial/atpg.log,\
	  +mode=serial +first=0 +last=$$(( $(ATPG_SERIAL_PATTERNS) - 1 )))

sim-atpg:
	$(call atpg_bench,$(ATPG_SIM_DIR)/parallel)
	$(call gatesim_list,$(ATPG_SIM_DIR)/parallel/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(ATPG_TB),$(ATPG_SIM_DIR)/parallel/bench)
	@$(call atpg_run,sim-atpg,$(ATPG_SIM_DIR)/parallel/files.f,$(ATPG_SIM_DIR)/parallel/atpg.log,+mode=parallel)

# Plant each detected fault of the sample in its own copy of the netlists, and the undetected ones in groups whose
# cones share no cell (a full run of every pattern takes about 20 minutes), run them side by side with the long group
# runs first, run the members of a group that failed alone, then compare every verdict with the sample's expectation
ATPG_GROUPS = $(ATPG_SIM_DIR)/faults/groups.txt

sim-atpg-faults:
	@[ -n "$(ATPG_SAMPLE)" ] || { echo "sim-atpg-faults: FAIL: no fault sample, set ATPG_SAMPLE"; exit 1; }
	@rm -rf $(ATPG_SIM_DIR)/faults
	$(call atpg_bench,$(ATPG_SIM_DIR)/faults)
	$(call atpg_bench,$(ATPG_SIM_DIR)/faults/serial_bench,--serial-only)
	@detected=$$($(ATPG_BENCH) list --sample $(ATPG_SAMPLE) --expect detected) && \
	$(ATPG_BENCH) plant --sample $(ATPG_SAMPLE) $$(printf -- '--fault %s ' $$detected) $(ATPG_LEVELS) $(ATPG_CELLS) \
	  -o $(ATPG_SIM_DIR)/faults
	@$(ATPG_BENCH) groups --sample $(ATPG_SAMPLE) --model $(ATPG_DIR)/model.txt -o $(ATPG_GROUPS)
	@grep "^group " $(ATPG_GROUPS) | while read -r _ name members; do \
	  $(ATPG_BENCH) plant --sample $(ATPG_SAMPLE) --together $$name $$(printf -- '--fault %s ' $$members) \
	    $(ATPG_LEVELS) $(ATPG_CELLS) -o $(ATPG_SIM_DIR)/faults || exit 1; done
	@runs="$$(awk '/^group / {print $$2}' $(ATPG_GROUPS)) $$($(ATPG_BENCH) list --sample $(ATPG_SAMPLE) --expect detected)" && \
	$(MAKE) --no-print-directory -j$(ATPG_FAULT_JOBS) ATPG_FAULT_IDS="$$runs" atpg-fault-runs
	@$(MAKE) --no-print-directory sim-atpg-faults-refine
	@$(ATPG_BENCH) report --sample $(ATPG_SAMPLE) --runs $(ATPG_SIM_DIR)/faults --groups $(ATPG_GROUPS)

# Narrow down the failed groups until each failure rests on one fault: chain tests alone after a failed chain test,
# halves after failed patterns
sim-atpg-faults-refine:
	@while :; do \
	  runs="$$($(ATPG_BENCH) refine --groups $(ATPG_GROUPS) --runs $(ATPG_SIM_DIR)/faults)" || exit 1; \
	  [ -n "$$runs" ] || break; \
	  echo "sim-atpg-faults: narrowing down the failed groups:"; echo "$$runs" | sed 's/^/  /'; \
	  echo "$$runs" | while read -r kind name members; do \
	    $(ATPG_BENCH) plant --sample $(ATPG_SAMPLE) --together $$name $$(printf -- '--fault %s ' $$members) \
	      $(ATPG_LEVELS) $(ATPG_CELLS) -o $(ATPG_SIM_DIR)/faults > /dev/null || exit 1; done || exit 1; \
	  $(MAKE) --no-print-directory -j$(ATPG_FAULT_JOBS) \
	    ATPG_FAULT_IDS="$$(echo "$$runs" | awk '$$1 == "group" {print $$2}')" \
	    ATPG_CHAIN_IDS="$$(echo "$$runs" | awk '$$1 == "chain" {print $$2}')" atpg-fault-runs atpg-chain-runs; \
	done

atpg-fault-runs: $(ATPG_FAULT_IDS:%=atpg-fault-%)
atpg-chain-runs: $(ATPG_CHAIN_IDS:%=atpg-chain-%)

# Run the chain test alone
atpg-chain-%:
	$(call gatesim_list,$(ATPG_SIM_DIR)/faults/$*/serial.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/faults/$*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/faults/serial_bench/bench)
	@rm -f $(ATPG_SIM_DIR)/faults/$*/serial.status
	@( $(call gatesim_check,sim-atpg-faults $* chain test,$(ATPG_SIM_DIR)/faults/$*/serial.f,atpg_tb,\
	  $(ATPG_SIM_DIR)/faults/$*/serial.log,+mode=serial +first=0 +last=0 +mismatch_limit=1) ); \
	  echo $$? > $(ATPG_SIM_DIR)/faults/$*/serial.status

# Run the chain test serially at the pins, where faults of the scan path show, then every pattern in parallel up to
# the first mismatch. Keep going whatever the verdicts, and leave them for the report.
atpg-fault-%:
	$(call gatesim_list,$(ATPG_SIM_DIR)/faults/$*/serial.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/faults/$*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/faults/serial_bench/bench)
	$(call gatesim_list,$(ATPG_SIM_DIR)/faults/$*/parallel.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/faults/$*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/faults/bench)
	@rm -f $(ATPG_SIM_DIR)/faults/$*/serial.status $(ATPG_SIM_DIR)/faults/$*/parallel.status
	@( $(call gatesim_check,sim-atpg-faults $* chain test,$(ATPG_SIM_DIR)/faults/$*/serial.f,atpg_tb,\
	  $(ATPG_SIM_DIR)/faults/$*/serial.log,+mode=serial +first=0 +last=0 +mismatch_limit=1) ); \
	  echo $$? > $(ATPG_SIM_DIR)/faults/$*/serial.status
	@if [ "$$(cat $(ATPG_SIM_DIR)/faults/$*/serial.status)" = 0 ]; then \
	  ( $(call gatesim_check,sim-atpg-faults $* patterns,$(ATPG_SIM_DIR)/faults/$*/parallel.f,atpg_tb,\
	  $(ATPG_SIM_DIR)/faults/$*/parallel.log,+mode=parallel +mismatch_limit=1) ); \
	  echo $$? > $(ATPG_SIM_DIR)/faults/$*/parallel.status; \
	else echo "sim-atpg-faults $*: the chain test failed, so the patterns are not run"; \
	  echo skipped > $(ATPG_SIM_DIR)/faults/$*/parallel.status; fi

# Plant the sample's first detected fault, which the parallel run must fail on a named chain bit or output
sim-atpg-negative:
	@[ -n "$(ATPG_SAMPLE)" ] || { echo "sim-atpg-negative: FAIL: no fault sample, set ATPG_SAMPLE"; exit 1; }
	$(call atpg_bench,$(ATPG_SIM_DIR)/negative)
	@rm -rf $(ATPG_SIM_DIR)/negative/fault
	@fault=$$($(ATPG_BENCH) list --sample $(ATPG_SAMPLE) --expect detected --first) && \
	$(ATPG_BENCH) plant --sample $(ATPG_SAMPLE) --fault $$fault $(ATPG_LEVELS) $(ATPG_CELLS) \
	  -o $(ATPG_SIM_DIR)/negative/fault
	$(call gatesim_list,$(ATPG_SIM_DIR)/negative/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/negative/fault/*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/negative/bench)
	@if ( $(call atpg_run,sim-atpg-negative,$(ATPG_SIM_DIR)/negative/files.f,$(ATPG_SIM_DIR)/negative/atpg.log,\
	  +mode=parallel) ); then echo "sim-atpg-negative: the planted fault passed"; exit 1; fi
	@grep -qE "^MISMATCH pattern [0-9]+ (chain [0-9]+ bit [0-9]+ flop |output )" $(ATPG_SIM_DIR)/negative/atpg.log || \
	  { echo "sim-atpg-negative: the run failed, but on no chain bit or output"; exit 1; }
	@echo "sim-atpg-negative: the planted fault failed as it must"
