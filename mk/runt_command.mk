# Runt command and the full command behind it

RUNT_COMMAND_DIR := $(BUILD)/bench/runt_command
RUNT_COMMAND_ENTRIES ?= 2 4 6
RUNT_COMMAND_ROUNDS ?= 2000
RUNT_COMMAND_SEED ?= 6

# design.json field as a list, with the RTL moved to the folder given
runt_list = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d$(1)))' \
  design.json | sed "s\#^rtl/\#$(2)/rtl/\#; s\# rtl/\# $(2)/rtl/\#g"

.PHONY: runt-command

# Build the testbench on copies of the RTL, one for each QUEUE_ENTRIES, and run the runt and
# command rounds in each
runt-command:
	@for entries in $(RUNT_COMMAND_ENTRIES); do \
	  dir=$(RUNT_COMMAND_DIR)/$$entries; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp -r rtl $$dir/; \
	  sed -i "s/localparam int QUEUE_ENTRIES = [0-9]*;/localparam int QUEUE_ENTRIES = $$entries;/" $$dir/rtl/fce_pkg.sv; \
	  grep -q "QUEUE_ENTRIES = $$entries;" $$dir/rtl/fce_pkg.sv || { echo "runt-command: QUEUE_ENTRIES not found"; exit 1; }; \
	  rtl=$$($(call runt_list,["files"],$$dir)); \
	  bench=$$($(call runt_list,["bench"]["files"],$$dir)); \
	  [ -n "$$rtl" ] && [ -n "$$bench" ] || { echo "runt-command: no file list in design.json"; exit 1; }; \
	  echo "runt-command: building with QUEUE_ENTRIES = $$entries"; \
	  $(VERILATOR_BENCH) -Mdir $$dir/obj tb/kit_cells.sv $(KIT_SRAM_MODELS) $$rtl $$bench \
	    > $$dir/build.log 2>&1 || { grep -E "%Error" $$dir/build.log | head; exit 1; }; \
	  echo "runt-command: directed rounds and $(RUNT_COMMAND_ROUNDS) random rounds, seed $(RUNT_COMMAND_SEED)"; \
	  $$dir/obj/bench +test=runt_command +rounds=$(RUNT_COMMAND_ROUNDS) +seed=$(RUNT_COMMAND_SEED) \
	    +period_ns=$(BENCH_PERIOD_NS) > $$dir/runt_command.log 2>&1; \
	done; \
	failed=""; \
	printf "%-14s %-12s %-12s %-14s %-12s %-10s %s\n" "queue entries" "alone" "worst wait" "behind a runt" \
	  "peak words" "frames cut" "verdict"; \
	for entries in $(RUNT_COMMAND_ENTRIES); do \
	  log=$(RUNT_COMMAND_DIR)/$$entries/runt_command.log; \
	  figure() { awk -v name=runt_command_$$1 '$$1 == "FIGURE" && $$2 == name { print $$3 }' $$log; }; \
	  alone=$$(figure alone); wait=$$(figure wait); behind=$$(figure wait_behind_runt); \
	  peak=$$(figure peak_words); cut=$$(figure cut); \
	  verdict=$$(tail -n 20 $$log | grep -E "^BENCH (PASS|FAIL)" | tail -1); \
	  printf "%-14s %-12s %-12s %-14s %-12s %-10s %s\n" $$entries "$${alone:-none}" "$${wait:-none}" \
	    "$${behind:-none}" "$${peak:-none}" "$${cut:-none}" "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ -n "$$wait" ] && [ -n "$$peak" ] && [ "$$cut" = "0" ] \
	    || failed="$$failed $$entries"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "runt-command: failed at QUEUE_ENTRIES$$failed, see $(RUNT_COMMAND_DIR)/N/runt_command.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------------------------------------------
# the runs that touch the lookup buffer, at each of its sizes

ENTRIES_RUNS := valid_low_runts nine_word_commands bist_traffic
ENTRIES_DIR := $(BUILD)/bench/entries

.PHONY: bench-entries

# Build the testbench at each QUEUE_ENTRIES and run each of those runs there
bench-entries:
	@failed=""; \
	for entries in $(RUNT_COMMAND_ENTRIES); do \
	  dir=$(ENTRIES_DIR)/$$entries; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp -r rtl $$dir/; \
	  sed -i "s/localparam int QUEUE_ENTRIES = [0-9]*;/localparam int QUEUE_ENTRIES = $$entries;/" $$dir/rtl/fce_pkg.sv; \
	  grep -q "QUEUE_ENTRIES = $$entries;" $$dir/rtl/fce_pkg.sv || { echo "bench-entries: QUEUE_ENTRIES not found"; exit 1; }; \
	  rtl=$$($(call runt_list,["files"],$$dir)); \
	  bench=$$($(call runt_list,["bench"]["files"],$$dir)); \
	  [ -n "$$rtl" ] && [ -n "$$bench" ] || { echo "bench-entries: no file list in design.json"; exit 1; }; \
	  echo "bench-entries: building with QUEUE_ENTRIES = $$entries"; \
	  $(VERILATOR_BENCH) -Mdir $$dir/obj tb/kit_cells.sv $(KIT_SRAM_MODELS) $$rtl $$bench \
	    > $$dir/build.log 2>&1 || { grep -E "%Error" $$dir/build.log | head; exit 1; }; \
	  for run in $(ENTRIES_RUNS); do \
	    $$dir/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$dir/$$run.log 2>&1; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$dir/$$run.log | tail -1); \
	    printf "bench-entries: %-2s %-20s %s\n" $$entries $$run "$${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run@$$entries"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-entries: failed:$$failed"; exit 1; fi
