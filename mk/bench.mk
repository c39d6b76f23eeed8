# Testbench runs

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 8.33
BENCH_SEED ?= 1
KIT_CELL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The simulator's own command line stands with the other tool settings.
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

# Lists from design.json
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
BENCH_RTL := $(call design_field,d["files"])
BENCH_FILES := $(call design_field,d["bench"]["files"])
BENCH_TOP := $(call design_field,[d["bench"]["top"]])
BENCH_RUNS := $(call design_field,[arg.split("=")[1] for arg in d["bench"]["plusargs"]])

VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-MULTIDRIVEN -DFUNCTIONAL --top-module $(BENCH_TOP) -j $(BENCH_THREADS) -o bench

.PHONY: bench word-rate bench-$(BENCH_SIMULATOR_NAME)

$(BENCH_DIR)/obj/bench: design.json $(BENCH_RTL) $(BENCH_FILES) tb/kit_cells.sv
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_TOP) in Verilator"
	@$(VERILATOR_BENCH) -Mdir $(BENCH_DIR)/obj tb/kit_cells.sv $(KIT_SRAM_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { grep -E "%Error" $(BENCH_DIR)/build.log | head -20; exit 1; }

# Run every run of design.json in turn, as sign-off does, and add up the time
bench: $(BENCH_DIR)/obj/bench
	@total=0; failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  printf "%-11s %6s s  %s\n" $$run $$seconds "$${verdict:-no verdict}"; \
	  grep -E "^FIGURE" $$log | sed 's/^/            /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	echo "bench: all runs took $$total s"; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi

# The same runs in the project's simulator, with the kit's own cell models
$(BENCH_DIR)/simulator.f: design.json
	@mkdir -p $(BENCH_DIR)
	@{ echo "+define+FUNCTIONAL"; echo "$(KIT_CELL_DIR)/sg13g2_udp.v"; echo "-v $(KIT_CELL_DIR)/sg13g2_stdcell.v"; \
	  for file in $(KIT_SRAM_MODELS) $(BENCH_RTL) $(BENCH_FILES); do echo $$file; done; } > $@

bench-$(BENCH_SIMULATOR_NAME): $(BENCH_DIR)/simulator.f
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.$(BENCH_SIMULATOR_NAME).log; \
	  $(call bench_simulator_run,$(BENCH_DIR)/simulator.f,$(BENCH_TOP),$(BENCH_SEED),+test=$$run +period_ns=$(BENCH_PERIOD_NS)) \
	    > $$log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  printf "%-11s %s\n" $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi

# Workload at 2, 4 and 6 steering queue entries, on copies of the RTL
word-rate:
	@for entries in 2 4 6; do \
	  dir=$(BUILD)/word_rate/$$entries; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp --parents $(BENCH_RTL) $$dir/; \
	  sed -i "s/localparam int QUEUE_ENTRIES = [0-9]*;/localparam int QUEUE_ENTRIES = $$entries;/" $$dir/rtl/fce_pkg.sv; \
	  grep -q "QUEUE_ENTRIES = $$entries;" $$dir/rtl/fce_pkg.sv || { echo "word-rate: QUEUE_ENTRIES not found"; exit 1; }; \
	  echo "word-rate: building with QUEUE_ENTRIES = $$entries"; \
	  $(VERILATOR_BENCH) -Mdir $$dir/obj tb/kit_cells.sv $(KIT_SRAM_MODELS) $(foreach file,$(BENCH_RTL),$$dir/$(file)) \
	    $(BENCH_FILES) > $$dir/build.log 2>&1 || { grep -E "%Error" $$dir/build.log | head; exit 1; }; \
	  $$dir/obj/bench +test=workload +period_ns=$(BENCH_PERIOD_NS) > $$dir/workload.log 2>&1; \
	done; \
	printf "%-14s %-10s %-12s %s\n" "queue entries" "ratio" "peak words" "verdict"; \
	for entries in 2 4 6; do \
	  log=$(BUILD)/word_rate/$$entries/workload.log; \
	  printf "%-14s %-10s %-12s %s\n" $$entries \
	    "$$(awk '/^FIGURE delivered_word_ratio/ { print $$3 }' $$log)" \
	    "$$(awk '/^peak lookup buffer words:/ { print $$5 }' $$log)" \
	    "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	done
