# Stuck-at pattern simulations

ATPG_PATTERNS ?=
ATPG_REPORT ?=
ATPG_SAMPLE ?=
ATPG_SAMPLE_POINTS ?=
ATPG_SIM_DIR ?= $(BUILD)/atpg/sim
ATPG_SERIAL_PATTERNS := 32
ATPG_FAULT_IDS ?=
ATPG_CHAIN_IDS ?=

# This file is read ahead of gatesim.mk, so everything that names its variables is expanded in recipes only
ATPG_TB = $(GATESIM_TESTS)/atpg_tb.sv
ATPG_BENCH = python3 $(GATESIM_TESTS)/atpg_bench.py
ATPG_LEVELS = --top-netlist $(GATESIM_DIR)/belukha_fce/final.v --partition-netlist $(GATESIM_DIR)/port_partition/final.v
ATPG_CELLS = --cells $(KIT_CELL_DIR)/sg13g2_stdcell.v $(GATESIM_SRAM_MODELS)
ATPG_PLANT = $(ATPG_BENCH) plant --sample $(ATPG_SAMPLE) --points $(ATPG_SAMPLE_POINTS) \
  --description $(GATESIM_DESCRIPTION) $(ATPG_LEVELS) $(ATPG_CELLS)

# Fault runs side by side, one simulator thread each, which runs a pattern as fast as three
ATPG_FAULT_JOBS := 5
ATPG_FAULT_CHUNK := 800
ATPG_FAULT_THREADS := 1

.PHONY: sim-atpg-serial sim-atpg sim-atpg-unmasked sim-atpg-faults sim-atpg-faults-refine sim-atpg-faults-negative \
  sim-atpg-negative atpg-fault-runs atpg-chain-runs

# Long pattern runs keep their threads steady
sim-atpg-serial sim-atpg sim-atpg-unmasked sim-atpg-faults sim-atpg-faults-refine atpg-fault-runs atpg-fault-% \
  atpg-chain-runs atpg-chain-% sim-atpg-negative: \
  GATESIM_STEADY = $(gatesim_steady_option)
atpg-fault-runs atpg-fault-% atpg-chain-runs atpg-chain-%: GATESIM_THREADS = $(ATPG_FAULT_THREADS)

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
	@[ -n "$(ATPG_REPORT)" ] || { echo "sim-atpg: FAIL: no fault report, set ATPG_REPORT"; exit 1; }
	$(call atpg_bench,$(ATPG_SIM_DIR)/parallel,--report $(ATPG_REPORT))
	$(call gatesim_list,$(ATPG_SIM_DIR)/parallel/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(ATPG_TB),$(ATPG_SIM_DIR)/parallel/bench)
	@$(call atpg_run,sim-atpg,$(ATPG_SIM_DIR)/parallel/files.f,$(ATPG_SIM_DIR)/parallel/atpg.log,+mode=parallel)

# Without the X mask the parallel run must fail at a bit that the pattern file leaves unknown
sim-atpg-unmasked:
	$(call atpg_bench,$(ATPG_SIM_DIR)/unmasked)
	$(call gatesim_list,$(ATPG_SIM_DIR)/unmasked/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(ATPG_TB),$(ATPG_SIM_DIR)/unmasked/bench)
	@if ( $(call atpg_run,sim-atpg-unmasked,$(ATPG_SIM_DIR)/unmasked/files.f,$(ATPG_SIM_DIR)/unmasked/atpg.log,\
	  +mode=parallel +unmasked +mismatch_limit=1) ); then echo "sim-atpg-unmasked: FAIL, every bit matched"; exit 1; fi
	@grep -qE "^MISMATCH .*, a bit the file leaves unknown$$" $(ATPG_SIM_DIR)/unmasked/atpg.log || \
	  { echo "sim-atpg-unmasked: FAIL, the run failed, but not at a bit that the file leaves unknown"; exit 1; }
	@echo "sim-atpg-unmasked: the run without the X mask failed as it must"

# Plant each detected fault of the sample in its own copy of the netlists, and the undetected faults and possible
# detects in groups whose cones share no cell (a full run of every pattern takes about 20 minutes), run them side by
# side with the long group runs first, narrow down the groups that failed, then compare every verdict with the
# sample's expectation. A possible detect may differ only at the bits that the generator leaves unknown for it.
ATPG_GROUPS = $(ATPG_SIM_DIR)/faults/groups.txt

sim-atpg-faults:
	@[ -n "$(ATPG_SAMPLE)" ] || { echo "sim-atpg-faults: FAIL: no fault sample, set ATPG_SAMPLE"; exit 1; }
	@rm -rf $(ATPG_SIM_DIR)/faults
	$(call atpg_bench,$(ATPG_SIM_DIR)/faults)
	$(call atpg_bench,$(ATPG_SIM_DIR)/faults/serial_bench,--serial-only)
	@detected=$$($(ATPG_BENCH) list --sample $(ATPG_SAMPLE) --expect detected) && \
	$(ATPG_PLANT) $$(printf -- '--fault %s ' $$detected) -o $(ATPG_SIM_DIR)/faults
	@$(ATPG_BENCH) groups --sample $(ATPG_SAMPLE) --model $(ATPG_DIR)/model.txt -o $(ATPG_GROUPS)
	@grep "^group " $(ATPG_GROUPS) | while read -r _ name members; do \
	  $(ATPG_PLANT) --together $$name $$(printf -- '--fault %s ' $$members) -o $(ATPG_SIM_DIR)/faults || exit 1; done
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
	    $(ATPG_PLANT) --together $$name $$(printf -- '--fault %s ' $$members) -o $(ATPG_SIM_DIR)/faults > /dev/null \
	      || exit 1; done || exit 1; \
	  $(MAKE) --no-print-directory -j$(ATPG_FAULT_JOBS) \
	    ATPG_FAULT_IDS="$$(echo "$$runs" | awk '$$1 == "group" {print $$2}')" \
	    ATPG_CHAIN_IDS="$$(echo "$$runs" | awk '$$1 == "chain" {print $$2}')" atpg-fault-runs atpg-chain-runs; \
	done

atpg-fault-runs: $(ATPG_FAULT_IDS:%=atpg-fault-%)
atpg-chain-runs: $(ATPG_CHAIN_IDS:%=atpg-chain-%)

# The sample check must refuse the runs once a detected fault is expected undetected
sim-atpg-faults-negative:
	@test -f $(ATPG_GROUPS) || { echo "sim-atpg-faults-negative: FAIL: no fault runs, make sim-atpg-faults first"; exit 1; }
	@mkdir -p $(ATPG_SIM_DIR)/faults_negative
	@fault=$$($(ATPG_BENCH) list --sample $(ATPG_SAMPLE) --expect detected --first) && \
	sed "s/^fault $$fault detected /fault $$fault undetected /" $(ATPG_SAMPLE) > $(ATPG_SIM_DIR)/faults_negative/sample.txt && \
	if $(ATPG_BENCH) report --sample $(ATPG_SIM_DIR)/faults_negative/sample.txt --runs $(ATPG_SIM_DIR)/faults \
	  --groups $(ATPG_GROUPS) > $(ATPG_SIM_DIR)/faults_negative/report.log 2>&1; then \
	  echo "sim-atpg-faults-negative: FAIL, the check passed with fault $$fault expected undetected"; exit 1; fi; \
	grep -qE "^sim-atpg-faults: FAIL: .*not as expected: ([0-9]+ )*$$fault( |$$|,)" \
	  $(ATPG_SIM_DIR)/faults_negative/report.log || { tail -3 $(ATPG_SIM_DIR)/faults_negative/report.log; \
	  echo "sim-atpg-faults-negative: FAIL, refused, but not for fault $$fault"; exit 1; }; \
	echo "sim-atpg-faults-negative: refused with fault $$fault expected undetected: \
	  $$(grep -E "^$$fault +undetected" $(ATPG_SIM_DIR)/faults_negative/report.log | tr -s ' ')"

# Run the chain tests alone
atpg-chain-%:
	$(call gatesim_list,$(ATPG_SIM_DIR)/faults/$*/serial.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/faults/$*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/faults/serial_bench/bench)
	@rm -f $(ATPG_SIM_DIR)/faults/$*/serial.status
	@( $(call gatesim_check,sim-atpg-faults $* chain tests,$(ATPG_SIM_DIR)/faults/$*/serial.f,atpg_tb,\
	  $(ATPG_SIM_DIR)/faults/$*/serial.log,+mode=serial +chain_tests $$(cat $(ATPG_SIM_DIR)/faults/$*/plusargs)) ); \
	  echo $$? > $(ATPG_SIM_DIR)/faults/$*/serial.status

# Run the chain tests serially at the pins, where faults of the scan path show, then every pattern in parallel up to
# the first mismatch that counts. Keep going whatever the verdicts, and leave them for the report. The patterns run in
# parts of ATPG_FAULT_CHUNK, each in a simulation of its own, because a simulation slows down and grows by about 5 MB
# a pattern. A pattern's load replaces every chain flop, and what the arrays hold reaches only bits that the file
# leaves unknown, so no verdict depends on where a part starts.
atpg-fault-%:
	$(call gatesim_list,$(ATPG_SIM_DIR)/faults/$*/serial.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/faults/$*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/faults/serial_bench/bench)
	$(call gatesim_list,$(ATPG_SIM_DIR)/faults/$*/parallel.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/faults/$*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/faults/bench)
	@rm -f $(ATPG_SIM_DIR)/faults/$*/serial.status $(ATPG_SIM_DIR)/faults/$*/parallel.status
	@( $(call gatesim_check,sim-atpg-faults $* chain tests,$(ATPG_SIM_DIR)/faults/$*/serial.f,atpg_tb,\
	  $(ATPG_SIM_DIR)/faults/$*/serial.log,+mode=serial +chain_tests $$(cat $(ATPG_SIM_DIR)/faults/$*/plusargs)) ); \
	  echo $$? > $(ATPG_SIM_DIR)/faults/$*/serial.status
	@if [ "$$(cat $(ATPG_SIM_DIR)/faults/$*/serial.status)" = 0 ]; then \
	  count=$$(sed -n 's/^localparam int PATTERN_COUNT = \([0-9]*\);/\1/p' $(ATPG_SIM_DIR)/faults/bench/atpg_patterns.svh); \
	  rm -f $(ATPG_SIM_DIR)/faults/$*/parallel*.log; status=0; first=0; \
	  while [ "$$status" = 0 ] && [ "$$first" -lt "$${count:-0}" ]; do \
	    last=$$((first + $(ATPG_FAULT_CHUNK) - 1)); \
	    ( $(call gatesim_check,sim-atpg-faults $* patterns $$first to $$last,\
	      $(ATPG_SIM_DIR)/faults/$*/parallel.f,atpg_tb,$(ATPG_SIM_DIR)/faults/$*/parallel_$$first.log,\
	      +mode=parallel +first=$$first +last=$$last $$(cat $(ATPG_SIM_DIR)/faults/$*/plusargs)) ); status=$$?; \
	    cat $(ATPG_SIM_DIR)/faults/$*/parallel_$$first.log >> $(ATPG_SIM_DIR)/faults/$*/parallel.log; \
	    first=$$((last + 1)); \
	  done; \
	  [ -n "$$count" ] || { echo "sim-atpg-faults $*: no pattern count in the bench files"; status=1; }; \
	  echo $$status > $(ATPG_SIM_DIR)/faults/$*/parallel.status; \
	else echo "sim-atpg-faults $*: the chain test failed, so the patterns are not run"; \
	  echo skipped > $(ATPG_SIM_DIR)/faults/$*/parallel.status; fi

# Plant the sample's first detected fault, which the parallel run must fail with a 0 or 1 on a named chain bit or
# output
sim-atpg-negative:
	@[ -n "$(ATPG_SAMPLE)" ] || { echo "sim-atpg-negative: FAIL: no fault sample, set ATPG_SAMPLE"; exit 1; }
	$(call atpg_bench,$(ATPG_SIM_DIR)/negative)
	@rm -rf $(ATPG_SIM_DIR)/negative/fault
	@fault=$$($(ATPG_BENCH) list --sample $(ATPG_SAMPLE) --expect detected --first) && \
	$(ATPG_PLANT) --fault $$fault -o $(ATPG_SIM_DIR)/negative/fault
	$(call gatesim_list,$(ATPG_SIM_DIR)/negative/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/negative/fault/*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/negative/bench)
	@if ( $(call atpg_run,sim-atpg-negative,$(ATPG_SIM_DIR)/negative/files.f,$(ATPG_SIM_DIR)/negative/atpg.log,\
	  +mode=parallel $$(cat $(ATPG_SIM_DIR)/negative/fault/*/plusargs)) ); then \
	  echo "sim-atpg-negative: the planted fault passed"; exit 1; fi
	@grep -qE "^MISMATCH pattern [0-9]+ (chain [0-9]+ bit [0-9]+ flop \S+|output \S+): expected [01], seen [01]" \
	  $(ATPG_SIM_DIR)/negative/atpg.log || \
	  { echo "sim-atpg-negative: the run failed, but with no 0 or 1 on a chain bit or output"; exit 1; }
	@echo "sim-atpg-negative: the planted fault failed as it must"
