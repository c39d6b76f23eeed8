# Stuck-at pattern simulations

ATPG_PATTERNS ?=
ATPG_REPORT ?=
ATPG_SAMPLE ?=
ATPG_SAMPLE_POINTS ?=
ATPG_SIM_DIR ?= $(BUILD)/atpg/sim
ATPG_SERIAL_PATTERNS := 32
ATPG_FAULT_IDS ?=
ATPG_CHAIN_IDS ?=
ATPG_INITIAL_IDS ?=
ATPG_CONTROL_PATTERNS ?= no

# This file is read ahead of gatesim.mk, so everything that names its variables is expanded in recipes only
ATPG_TB = $(GATESIM_TESTS)/atpg_tb.sv
ATPG_BENCH = python3 $(GATESIM_TESTS)/atpg_bench.py
ATPG_LEVELS = --top-netlist $(GATESIM_DIR)/belukha_fce/final.v --partition-netlist $(GATESIM_DIR)/port_partition/final.v
ATPG_CELLS = --cells $(KIT_CELL_DIR)/sg13g2_stdcell.v $(GATESIM_SRAM_MODELS)
ATPG_PLANT = $(ATPG_BENCH) plant --sample $(ATPG_SAMPLE) --points $(ATPG_SAMPLE_POINTS) \
  --description $(GATESIM_DESCRIPTION) $(ATPG_LEVELS) $(ATPG_CELLS)

# Fault runs side by side, one simulator thread each, which runs a pattern as fast as three. Each takes up to
# 11 GB, so three leave room for the sign-off runs beside them in 48 GB.
ATPG_FAULT_JOBS := 3
ATPG_FAULT_CHUNK := 800
ATPG_FAULT_THREADS := 1

.PHONY: sim-atpg-serial sim-atpg sim-atpg-unmasked sim-atpg-faults sim-atpg-faults-refine sim-atpg-faults-negative \
  sim-atpg-faults-initial sim-atpg-faults-initial-negative sim-atpg-negative atpg-fault-runs atpg-chain-runs \
  atpg-initial-runs

# Long pattern runs keep their threads steady
sim-atpg-serial sim-atpg sim-atpg-unmasked sim-atpg-faults sim-atpg-faults-refine atpg-fault-runs atpg-fault-% \
  atpg-chain-runs atpg-chain-% sim-atpg-faults-initial atpg-initial-runs atpg-initial-% atpg-control-% \
  sim-atpg-negative: GATESIM_STEADY = $(gatesim_steady_option)
atpg-fault-runs atpg-fault-% atpg-chain-runs atpg-chain-% atpg-initial-runs atpg-initial-% atpg-control-%: \
  GATESIM_THREADS = $(ATPG_FAULT_THREADS)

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

# Run the chain tests at the pins from LIST_FOLDER's serial.f, then, if they pass and PATTERNS is yes, every pattern
# in parallel from its parallel.f up to the first mismatch that counts, with the logs and statuses in RUN_FOLDER. The
# patterns run in parts of ATPG_FAULT_CHUNK, each in a simulation of its own, because a simulation slows down and
# grows by about 5 MB a pattern. A pattern's load replaces every chain flop, and what the arrays hold reaches only
# bits that the file leaves unknown, so no verdict depends on where a part starts.
# atpg_stages NAME LIST_FOLDER RUN_FOLDER PLUSARGS PATTERNS
define atpg_stages
@mkdir -p $(3) && rm -f $(3)/serial.status $(3)/parallel.status
@( $(call gatesim_check,$(1) chain tests,$(2)/serial.f,atpg_tb,$(3)/serial.log,+mode=serial +chain_tests $(4)) ); \
  echo $$? > $(3)/serial.status
@if [ "$$(cat $(3)/serial.status)" = 0 ] && [ "$(strip $(5))" = yes ]; then \
  count=$$(sed -n 's/^localparam int PATTERN_COUNT = \([0-9]*\);/\1/p' $(ATPG_SIM_DIR)/faults/bench/atpg_patterns.svh); \
  rm -f $(3)/parallel*.log; status=0; first=0; \
  while [ "$$status" = 0 ] && [ "$$first" -lt "$${count:-0}" ]; do \
    last=$$((first + $(ATPG_FAULT_CHUNK) - 1)); \
    ( $(call gatesim_check,$(1) patterns $$first to $$last,$(2)/parallel.f,atpg_tb,$(3)/parallel_$$first.log,\
      +mode=parallel +first=$$first +last=$$last $(4)) ); status=$$?; \
    cat $(3)/parallel_$$first.log >> $(3)/parallel.log; \
    first=$$((last + 1)); \
  done; \
  [ -n "$$count" ] || { echo "$(1): no pattern count in the bench files"; status=1; }; \
  echo $$status > $(3)/parallel.status; \
elif [ "$(strip $(5))" = yes ]; then echo "$(1): the chain test failed, so the patterns are not run"; \
  echo skipped > $(3)/parallel.status; \
else echo skipped > $(3)/parallel.status; fi
endef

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
	@$(MAKE) --no-print-directory sim-atpg-faults-initial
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
	@$(MAKE) --no-print-directory sim-atpg-faults-initial-negative

# A detected fault whose run fails on unknown values only, as a fault that stops a clock does (its flops keep the
# unknown value that simulation starts every flop with, where a tester's hold a 0 or a 1), runs again with every
# flop and latch started at 0 and at 1, and counts as detected only where both runs fail with a 0 or 1 at a named
# bit. The fault-free netlists then run the same stages at 0 and at 1, and must pass them: the chain tests, and the
# patterns too where a fault's run reached them.
ATPG_CONTROL = $(ATPG_SIM_DIR)/faults/initial_control

sim-atpg-faults-initial:
	@test -f $(ATPG_GROUPS) || { echo "sim-atpg-faults-initial: FAIL: no fault runs, make sim-atpg-faults first"; \
	  exit 1; }
	@runs="$$($(ATPG_BENCH) initial --sample $(ATPG_SAMPLE) --runs $(ATPG_SIM_DIR)/faults)" || exit 1; \
	if [ -z "$$runs" ]; then echo "sim-atpg-faults: no detected fault failed on unknown values only"; exit 0; fi; \
	echo "sim-atpg-faults: detected faults that failed on unknown values only, run again with every flop and latch" \
	  "at 0 and at 1:" $$runs; \
	$(MAKE) --no-print-directory -j$(ATPG_FAULT_JOBS) ATPG_INITIAL_IDS="$$runs" atpg-initial-runs || exit 1; \
	patterns=$$($(ATPG_BENCH) initial --sample $(ATPG_SAMPLE) --runs $(ATPG_SIM_DIR)/faults --control-patterns) \
	  || exit 1; \
	echo "sim-atpg-faults: the fault-free netlists with every flop and latch at 0 and at 1, the chain tests" \
	  "$$([ "$$patterns" = yes ] && echo "and the patterns" || echo "alone")"; \
	$(MAKE) --no-print-directory -j2 ATPG_CONTROL_PATTERNS=$$patterns atpg-control-0 atpg-control-1

atpg-initial-runs: $(foreach id,$(ATPG_INITIAL_IDS),atpg-initial-$(id).0 atpg-initial-$(id).1)

# atpg-initial-ID.V: fault ID with every flop and latch started at V, in the fault's folder init<V>, with its file
# lists and settings
atpg_initial_id = $(basename $*)
atpg_initial_value = $(patsubst .%,%,$(suffix $*))
atpg_initial_folder = $(ATPG_SIM_DIR)/faults/$(atpg_initial_id)
atpg_initial_plusargs = $$(cat $(atpg_initial_folder)/plusargs) +initial=$(atpg_initial_value) \
  $(call gatesim_initial_option,$(atpg_initial_value))

atpg-initial-%:
	@case "$(atpg_initial_value)" in 0|1) ;; *) echo "atpg-initial-$*: name a fault and a start, ID.0 or ID.1"; \
	  exit 1 ;; esac
	@test -f $(atpg_initial_folder)/parallel.f || { echo "atpg-initial-$*: fault $(atpg_initial_id) has not run"; \
	  exit 1; }
	@rm -rf $(atpg_initial_folder)/init$(atpg_initial_value)
	$(call atpg_stages,sim-atpg-faults $(atpg_initial_id) at $(atpg_initial_value),$(atpg_initial_folder),\
	  $(atpg_initial_folder)/init$(atpg_initial_value),$(atpg_initial_plusargs),yes)

# atpg-control-V: the fault-free netlists with every flop and latch started at V, the patterns only with
# ATPG_CONTROL_PATTERNS=yes
atpg-control-%:
	@case "$*" in 0|1) ;; *) echo "atpg-control-$*: the start must be 0 or 1"; exit 1 ;; esac
	@rm -rf $(ATPG_CONTROL)/init$*
	$(call gatesim_list,$(ATPG_CONTROL)/init$*/serial.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(ATPG_TB),$(ATPG_SIM_DIR)/faults/serial_bench/bench)
	$(call gatesim_list,$(ATPG_CONTROL)/init$*/parallel.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(ATPG_TB),$(ATPG_SIM_DIR)/faults/bench)
	$(call atpg_stages,sim-atpg-faults fault-free at $*,$(ATPG_CONTROL)/init$*,$(ATPG_CONTROL)/init$*,\
	  +initial=$* $(call gatesim_initial_option,$*),$(ATPG_CONTROL_PATTERNS))

# The sample check must refuse a fault that failed on unknown values only once one of its runs at 0 and at 1 shows
# no failing bit: a copy of the runs in which the fault's run at 1 is the fault-free netlists' run at 1, which passes
sim-atpg-faults-initial-negative:
	@test -f $(ATPG_GROUPS) || { echo "sim-atpg-faults-initial-negative: FAIL: no fault runs, make sim-atpg-faults" \
	  "first"; exit 1; }
	@fault=$$($(ATPG_BENCH) initial --sample $(ATPG_SAMPLE) --runs $(ATPG_SIM_DIR)/faults --first) || exit 1; \
	[ -n "$$fault" ] || { echo "sim-atpg-faults-initial-negative: FAIL: no detected fault of the sample failed on" \
	  "unknown values only, so the runs at 0 and at 1 are not checked"; exit 1; }; \
	test -f $(ATPG_CONTROL)/init1/serial.status || { echo "sim-atpg-faults-initial-negative: FAIL: no fault-free run" \
	  "at 1, make sim-atpg-faults first"; exit 1; }; \
	negative=$(ATPG_SIM_DIR)/faults_initial_negative; rm -rf $$negative && mkdir -p $$negative/runs/$$fault && \
	for entry in $(ATPG_SIM_DIR)/faults/*; do \
	  [ "$${entry##*/}" = "$$fault" ] || ln -s "$$(readlink -f $$entry)" $$negative/runs/; done && \
	find $(ATPG_SIM_DIR)/faults/$$fault -maxdepth 1 -type f ! -name '*.v' -exec cp {} $$negative/runs/$$fault/ \; && \
	cp -r $(ATPG_SIM_DIR)/faults/$$fault/init0 $$negative/runs/$$fault/init0 && \
	cp -r $(ATPG_CONTROL)/init1 $$negative/runs/$$fault/init1 || exit 1; \
	if $(ATPG_BENCH) report --sample $(ATPG_SAMPLE) --runs $$negative/runs --groups $(ATPG_GROUPS) \
	  > $$negative/report.log 2>&1; then \
	  echo "sim-atpg-faults-initial-negative: FAIL, the check passed with fault $$fault's run at 1 failing nowhere"; \
	  exit 1; fi; \
	grep -qE "^sim-atpg-faults: FAIL: .*not as expected: ([^ ]+ )*$$fault( |$$|,|;)" $$negative/report.log && \
	grep -qE "^$$fault +detected +.*; at 1: (pass, )?no failing bit" $$negative/report.log || \
	  { tail -3 $$negative/report.log; echo "sim-atpg-faults-initial-negative: FAIL, refused, but not for fault" \
	  "$$fault's run at 1"; exit 1; }; \
	echo "sim-atpg-faults-initial-negative: refused with fault $$fault's run at 1 taken from the fault-free netlists:" \
	  "$$(grep -E "^$$fault +detected" $$negative/report.log | tr -s ' ')"

# Run the chain tests alone
atpg-chain-%:
	$(call gatesim_list,$(ATPG_SIM_DIR)/faults/$*/serial.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/faults/$*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/faults/serial_bench/bench)
	@rm -f $(ATPG_SIM_DIR)/faults/$*/serial.status
	@( $(call gatesim_check,sim-atpg-faults $* chain tests,$(ATPG_SIM_DIR)/faults/$*/serial.f,atpg_tb,\
	  $(ATPG_SIM_DIR)/faults/$*/serial.log,+mode=serial +chain_tests $$(cat $(ATPG_SIM_DIR)/faults/$*/plusargs)) ); \
	  echo $$? > $(ATPG_SIM_DIR)/faults/$*/serial.status

# Run the chain tests serially at the pins, where faults of the scan path show, then every pattern in parallel up to
# the first mismatch that counts. Keep going whatever the verdicts, and leave them for the report.
atpg-fault-%:
	$(call gatesim_list,$(ATPG_SIM_DIR)/faults/$*/serial.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/faults/$*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/faults/serial_bench/bench)
	$(call gatesim_list,$(ATPG_SIM_DIR)/faults/$*/parallel.f,$(GATESIM_SRAM_CORE),$(GATESIM_DIR)/port_partition/final.v \
	  $$(ls $(ATPG_SIM_DIR)/faults/$*/*.v),$(ATPG_TB),$(ATPG_SIM_DIR)/faults/bench)
	$(call atpg_stages,sim-atpg-faults $*,$(ATPG_SIM_DIR)/faults/$*,$(ATPG_SIM_DIR)/faults/$*,\
	  $$(cat $(ATPG_SIM_DIR)/faults/$*/plusargs),yes)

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
