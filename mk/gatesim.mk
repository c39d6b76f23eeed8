# Scan, BIST and reset simulations

GATESIM_DIR := $(BUILD)/gatesim
GATESIM_SEED ?= 1
GATESIM_THREADS ?= 3
GATESIM_LEVELS := port_partition belukha_fce
GATESIM_TESTS := tests/gate
KIT_CELL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATESIM_SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
GATESIM_SRAM_CORE := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATESIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATESIM_NETLISTS := $(GATESIM_DIR)/port_partition/final.v $(GATESIM_DIR)/belukha_fce/final.v
GATESIM_CHAINS := $(GATESIM_DIR)/port_partition/scan_chains.txt $(GATESIM_DIR)/belukha_fce/scan_chains.txt
GATESIM_COMMON := $(GATESIM_TESTS)/chip_pins.svh $(GATESIM_TESTS)/tap_driver.svh
GATESIM_DESCRIPTION := $(GATESIM_DIR)/scan/belukha_fce_scan_chains.txt

-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

.PHONY: gatesim-netlists sim-scan sim-bist sim-reset sim-gate sim-scan-negative sim-bist-negative \
  sim-reset-negative sim-gate-negative

sim-gate: sim-scan sim-bist sim-reset
sim-gate-negative: sim-scan-negative sim-bist-negative sim-reset-negative

# Copy the final netlists and chain descriptions, with the build's stamps, so that a rebuild cannot change them
# under a run. The simulations use these copies until this target is made again.
gatesim-netlists:
	@for level in $(GATESIM_LEVELS); do \
	  for file in final.v scan_chains.txt final.inputs; do \
	    test -s $(BUILD)/$$level/$$file || { echo "gatesim: $(BUILD)/$$level/$$file is missing, build $$level first"; \
	      exit 1; }; \
	  done; \
	done
	@for level in $(GATESIM_LEVELS); do \
	  mkdir -p $(GATESIM_DIR)/$$level; \
	  cp $(BUILD)/$$level/final.v $(BUILD)/$$level/scan_chains.txt $(BUILD)/$$level/final.inputs $(GATESIM_DIR)/$$level/; \
	  echo "gatesim: copied $$level, netlist $$(sha256sum $(GATESIM_DIR)/$$level/final.v | cut -c1-12)"; \
	done

$(GATESIM_NETLISTS) $(GATESIM_CHAINS):
	@echo "gatesim: no copy of $@, run 'make gatesim-netlists' first"; exit 1

# File lists: the kit's cell and SRAM models, then the partition's netlist and the top's, which places it
# gatesim_list OUTPUT SRAM_CORE DESIGN_FILES TESTBENCH INCLUDE_DIR
define gatesim_list
@mkdir -p $(dir $(1))
@{ echo "+define+FUNCTIONAL"; echo "+incdir+$(GATESIM_TESTS)"; echo "+incdir+$(5)"; \
  echo "$(KIT_CELL_DIR)/sg13g2_udp.v"; echo "-v $(KIT_CELL_DIR)/sg13g2_stdcell.v"; \
  for file in $(GATESIM_SRAM_MODELS) $(2) $(3) $(4); do echo $$file; done; } > $(1)
endef

# Run a testbench and require its verdict line, as one shell command
# gatesim_check NAME FILE_LIST TOP LOG PLUSARGS
gatesim_check = echo "$(1): running $(3), log in $(strip $(4))"; start=$$(date +%s); \
  $(call gatesim_run,$(2),$(3),$(GATESIM_SEED),$(GATESIM_THREADS),$(5)) > $(4) 2>&1; status=$$?; \
  verdict=$$(grep -E "^[A-Z]+ (PASS|FAIL)" $(4) | tail -1); \
  echo "$(1): $${verdict:-no verdict, the simulation did not run to its end} ($$(( $$(date +%s) - start )) s)"; \
  if [ -z "$$verdict" ]; then tail -15 $(4); exit 1; fi; \
  case "$$verdict" in *PASS) [ $$status -eq 0 ] || { echo "$(1): the simulator exited with $$status"; exit 1; } ;; \
    *) exit 1 ;; esac

# ----------------------------------------------------------------------------------------------------------------
# scan shift and capture on the whole chip

# The description of all 40 chains, as the hand-off set carries it. The run probes the flops it lists, on the pins
# and phases it gives, so a pass proves the description along with the netlists.
$(GATESIM_DESCRIPTION): $(GATESIM_CHAINS) $(GATESIM_DIR)/belukha_fce/final.v scripts/scan_description.py
	@mkdir -p $(dir $@)
	@python3 scripts/scan_description.py --top-chains $(GATESIM_DIR)/belukha_fce/scan_chains.txt \
	  --partition-chains $(GATESIM_DIR)/port_partition/scan_chains.txt --top-netlist $(GATESIM_DIR)/belukha_fce/final.v -o $@

$(GATESIM_DIR)/scan/scan_chains.svh: $(GATESIM_DESCRIPTION) $(GATESIM_NETLISTS) $(GATESIM_TESTS)/scan_probes.py
	@python3 $(GATESIM_TESTS)/scan_probes.py --chains $(GATESIM_DESCRIPTION) \
	  --top-netlist $(GATESIM_DIR)/belukha_fce/final.v --partition-netlist $(GATESIM_DIR)/port_partition/final.v -o $@

# Write the summary from the log whether the run passed or not, so that the hand-off finds the last verdict
sim-scan: $(GATESIM_DIR)/scan/scan_chains.svh $(GATESIM_TESTS)/scan_shift_tb.sv $(GATESIM_COMMON)
	$(call gatesim_list,$(GATESIM_DIR)/scan/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(GATESIM_TESTS)/scan_shift_tb.sv,$(GATESIM_DIR)/scan)
	@rm -f $(GATESIM_DIR)/scan/summary.txt
	@( $(call gatesim_check,sim-scan,$(GATESIM_DIR)/scan/files.f,scan_shift_tb,$(GATESIM_DIR)/scan/scan.log,) ); \
	status=$$?; sed -n '/^chain  level/,/^scan: [0-9]* chains/p' $(GATESIM_DIR)/scan/scan.log; \
	python3 scripts/gatesim_summary.py scan --log $(GATESIM_DIR)/scan/scan.log --status $$status \
	  $(foreach netlist,$(GATESIM_NETLISTS),--netlist $(netlist)) --description $(GATESIM_DESCRIPTION) \
	  -o $(GATESIM_DIR)/scan/summary.txt || status=1; \
	exit $$status

# Swap the first two flops of chain 8 (u_port0's first) in a copy of the description, which the run must refuse
sim-scan-negative: $(GATESIM_DESCRIPTION) $(GATESIM_NETLISTS) $(GATESIM_TESTS)/scan_shift_tb.sv $(GATESIM_COMMON)
	@mkdir -p $(GATESIM_DIR)/scan_negative
	@awk '/^chain 9 /{ swap = 0 } swap && /^  / { if (!held) { held = $$0; next } print; print held; swap = 0; next } \
	  /^chain 8 /{ swap = 1 } { print }' $(GATESIM_DESCRIPTION) > $(GATESIM_DIR)/scan_negative/scan_chains.txt
	@! cmp -s $(GATESIM_DESCRIPTION) $(GATESIM_DIR)/scan_negative/scan_chains.txt || \
	  { echo "sim-scan-negative: the swap left the description unchanged"; exit 1; }
	@python3 $(GATESIM_TESTS)/scan_probes.py --chains $(GATESIM_DIR)/scan_negative/scan_chains.txt \
	  --top-netlist $(GATESIM_DIR)/belukha_fce/final.v --partition-netlist $(GATESIM_DIR)/port_partition/final.v \
	  -o $(GATESIM_DIR)/scan_negative/scan_chains.svh
	$(call gatesim_list,$(GATESIM_DIR)/scan_negative/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(GATESIM_TESTS)/scan_shift_tb.sv,$(GATESIM_DIR)/scan_negative)
	@if ( $(call gatesim_check,sim-scan-negative,$(GATESIM_DIR)/scan_negative/files.f,scan_shift_tb,\
	  $(GATESIM_DIR)/scan_negative/scan.log,) ); then echo "sim-scan-negative: the swapped chain passed"; exit 1; fi
	@grep -qE "^ERROR.*chain 8 flop [01] holds" $(GATESIM_DIR)/scan_negative/scan.log || \
	  { echo "sim-scan-negative: the run failed, but not on the swapped flops"; exit 1; }
	@grep -m 2 -E "^ERROR.*chain 8 flop [01] holds" $(GATESIM_DIR)/scan_negative/scan.log
	@echo "sim-scan-negative: the swapped chain failed as it must"

# ----------------------------------------------------------------------------------------------------------------
# memory BIST through the TAP

sim-bist: $(GATESIM_NETLISTS) $(GATESIM_TESTS)/bist_tb.sv $(GATESIM_COMMON)
	$(call gatesim_list,$(GATESIM_DIR)/bist/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(GATESIM_TESTS)/bist_tb.sv,$(GATESIM_DIR)/bist)
	@rm -f $(GATESIM_DIR)/bist/summary.txt
	@( $(call gatesim_check,sim-bist,$(GATESIM_DIR)/bist/files.f,bist_tb,$(GATESIM_DIR)/bist/bist.log,) ); \
	status=$$?; grep -E "^ERROR|BIST status:|table words" $(GATESIM_DIR)/bist/bist.log; \
	python3 scripts/gatesim_summary.py bist --log $(GATESIM_DIR)/bist/bist.log --status $$status \
	  $(foreach netlist,$(GATESIM_NETLISTS),--netlist $(netlist)) -o $(GATESIM_DIR)/bist/summary.txt || status=1; \
	exit $$status

# Hold one memory's read data bit 0 at zero, each memory in turn, and require its own fail flag alone
BIST_MEMORIES := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
.PHONY: sim-bist-map sim-bist-map-negative

sim-bist-map: $(GATESIM_NETLISTS) $(GATESIM_TESTS)/bist_tb.sv $(GATESIM_COMMON)
	$(call gatesim_list,$(GATESIM_DIR)/bist_map/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(GATESIM_TESTS)/bist_tb.sv,$(GATESIM_DIR)/bist_map)
	@failed=""; \
	for memory in $(BIST_MEMORIES); do \
	  ( $(call gatesim_check,sim-bist-map memory $$memory,$(GATESIM_DIR)/bist_map/files.f,bist_tb,\
	    $(GATESIM_DIR)/bist_map/memory_$$memory.log,+fault=$$memory) ) || failed="$$failed $$memory"; \
	  grep -h "BIST status:" $(GATESIM_DIR)/bist_map/memory_$$memory.log; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-bist-map: failed for memories$$failed"; exit 1; fi; \
	echo "sim-bist-map: each of the 16 memories raised its own fail flag alone"

# Fault memory 0 and expect the flag of memory 1, which the run must refuse
sim-bist-map-negative: $(GATESIM_NETLISTS) $(GATESIM_TESTS)/bist_tb.sv $(GATESIM_COMMON)
	$(call gatesim_list,$(GATESIM_DIR)/bist_map/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(GATESIM_TESTS)/bist_tb.sv,$(GATESIM_DIR)/bist_map)
	@if ( $(call gatesim_check,sim-bist-map-negative,$(GATESIM_DIR)/bist_map/files.f,bist_tb,\
	    $(GATESIM_DIR)/bist_map/negative.log,+fault=0 +flagged=1) ); then \
	  echo "sim-bist-map-negative: a flag on the wrong memory passed"; exit 1; \
	fi
	@grep "^ERROR.*BIST fail flags" $(GATESIM_DIR)/bist_map/negative.log || \
	  { echo "sim-bist-map-negative: the run failed for another reason"; exit 1; }
	@echo "sim-bist-map-negative: a flag on the wrong memory was refused, as expected"

# Hold bit 0 of address 0x5A at zero in a copy of the SRAM model, which every fail flag must report
sim-bist-negative: $(GATESIM_NETLISTS) $(GATESIM_TESTS)/bist_tb.sv $(GATESIM_COMMON)
	@mkdir -p $(GATESIM_DIR)/bist_negative
	@sed -e "s/memory\[ADDR_MUX\] <= (memory\[ADDR_MUX\] & ~BM_MUX) | (DIN_MUX & BM_MUX);/memory[ADDR_MUX] <= \
	  ((memory[ADDR_MUX] \& ~BM_MUX) | (DIN_MUX \& BM_MUX)) \& ~{{(P_DATA_WIDTH-1){1'b0}}, ADDR_MUX == 'h5A};/" \
	  $(GATESIM_SRAM_CORE) > $(GATESIM_DIR)/bist_negative/sram_core_stuck.v
	@grep -q "ADDR_MUX == 'h5A" $(GATESIM_DIR)/bist_negative/sram_core_stuck.v || \
	  { echo "sim-bist-negative: the SRAM model's write line was not found"; exit 1; }
	$(call gatesim_list,$(GATESIM_DIR)/bist_negative/files.f,$(GATESIM_DIR)/bist_negative/sram_core_stuck.v,\
	  $(GATESIM_NETLISTS),$(GATESIM_TESTS)/bist_tb.sv,$(GATESIM_DIR)/bist_negative)
	@if ( $(call gatesim_check,sim-bist-negative,$(GATESIM_DIR)/bist_negative/files.f,bist_tb,\
	  $(GATESIM_DIR)/bist_negative/bist.log,) ); then echo "sim-bist-negative: the stuck bit passed"; exit 1; fi
	@grep "^ERROR.*BIST fail flags" $(GATESIM_DIR)/bist_negative/bist.log || \
	  { echo "sim-bist-negative: the run failed, but not on the fail flags"; exit 1; }
	@echo "sim-bist-negative: the stuck bit failed as it must"

# ----------------------------------------------------------------------------------------------------------------
# four-state reset on the RTL and on the final netlists

sim-reset: $(GATESIM_NETLISTS) $(GATESIM_RTL) $(GATESIM_TESTS)/reset_tb.sv $(GATESIM_COMMON)
	$(call gatesim_list,$(GATESIM_DIR)/reset/rtl.f,$(GATESIM_SRAM_CORE),$(GATESIM_RTL),\
	  $(GATESIM_TESTS)/reset_tb.sv,$(GATESIM_DIR)/reset)
	$(call gatesim_list,$(GATESIM_DIR)/reset/netlist.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(GATESIM_TESTS)/reset_tb.sv,$(GATESIM_DIR)/reset)
	@$(call gatesim_check,sim-reset rtl,$(GATESIM_DIR)/reset/rtl.f,reset_tb,$(GATESIM_DIR)/reset/rtl.log,)
	@$(call gatesim_check,sim-reset netlist,$(GATESIM_DIR)/reset/netlist.f,reset_tb,$(GATESIM_DIR)/reset/netlist.log,)
	@for run in rtl netlist; do echo "sim-reset $$run: $$(grep -h -o 'config_ready rose.*' $(GATESIM_DIR)/reset/$$run.log)"; done

# Leave rst_n and trst_n high from the start, so the check must find the unknown control outputs
sim-reset-negative: $(GATESIM_NETLISTS) $(GATESIM_TESTS)/reset_tb.sv $(GATESIM_COMMON)
	$(call gatesim_list,$(GATESIM_DIR)/reset_negative/netlist.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),\
	  $(GATESIM_TESTS)/reset_tb.sv,$(GATESIM_DIR)/reset_negative)
	@if ( $(call gatesim_check,sim-reset-negative,$(GATESIM_DIR)/reset_negative/netlist.f,reset_tb,\
	  $(GATESIM_DIR)/reset_negative/netlist.log,+skip_reset) ); then \
	  echo "sim-reset-negative: the run without a reset passed"; exit 1; fi
	@grep "^ERROR.*config_ready unknown" $(GATESIM_DIR)/reset_negative/netlist.log || \
	  { echo "sim-reset-negative: the run failed, but not on an unknown output"; exit 1; }
	@echo "sim-reset-negative: the run without a reset failed as it must"

# ----------------------------------------------------------------------------------------------------------------
# the top-level testbench on the top's final netlist, with the partitions as their RTL

GATESIM_PARTITION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/port_partition.json"))["files"]))')
GATESIM_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GATESIM_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.split("=")[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: sim-gate-bench

# Run every testbench run on the netlist and require a pass from each
sim-gate-bench: $(GATESIM_DIR)/belukha_fce/final.v $(GATESIM_PARTITION_RTL) $(GATESIM_BENCH_FILES)
	@[ -n "$(strip $(GATESIM_BENCH_RUNS))" ] && [ -n "$(strip $(GATESIM_PARTITION_RTL))" ] || \
	  { echo "sim-gate-bench: FAIL: no testbench runs or no partition RTL to run"; exit 1; }
	$(call gatesim_list,$(GATESIM_DIR)/bench/files.f,$(GATESIM_SRAM_CORE),\
	  $(GATESIM_PARTITION_RTL) $(GATESIM_DIR)/belukha_fce/final.v,$(GATESIM_BENCH_FILES),tb)
	@failed=""; \
	for run in $(GATESIM_BENCH_RUNS); do \
	  ( $(call gatesim_check,sim-gate-bench $$run,$(GATESIM_DIR)/bench/files.f,belukha_fce_tb,\
	    $(GATESIM_DIR)/bench/$$run.log,+test=$$run +period_ns=8.33) ) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-gate-bench: failed:$$failed"; exit 1; fi; \
	echo "sim-gate-bench: every run passed on the top's final netlist"

# Every testbench run on the whole chip's netlists: the top's, with the partition's final netlist in all four places
.PHONY: sim-gate-chip sim-gate-chip-negative

sim-gate-chip: $(GATESIM_NETLISTS) $(GATESIM_BENCH_FILES)
	@[ -n "$(strip $(GATESIM_BENCH_RUNS))" ] || { echo "sim-gate-chip: FAIL: no testbench runs"; exit 1; }
	$(call gatesim_list,$(GATESIM_DIR)/chip/files.f,$(GATESIM_SRAM_CORE),$(GATESIM_NETLISTS),$(GATESIM_BENCH_FILES),tb)
	@failed=""; \
	for run in $(GATESIM_BENCH_RUNS); do \
	  ( $(call gatesim_check,sim-gate-chip $$run,$(GATESIM_DIR)/chip/files.f,belukha_fce_tb,\
	    $(GATESIM_DIR)/chip/$$run.log,+test=$$run +period_ns=8.33) ) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-gate-chip: failed:$$failed"; exit 1; fi; \
	echo "sim-gate-chip: every run passed on the top's and the partition's final netlists"

# Turn the buffer that drives the partition's output egress_valid into an inverter in a copy of the partition's
# netlist, which the workload run must refuse
sim-gate-chip-negative: $(GATESIM_NETLISTS) $(GATESIM_BENCH_FILES)
	@mkdir -p $(GATESIM_DIR)/chip_negative
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  faulty, count = re.subn(r"sg13g2_buf_(\d+) (\S+) \(\.A\(([^)]*)\),\s*\.X\(egress_valid\)\);", \
	    r"sg13g2_inv_\1 \2 (.A(\3), .Y(egress_valid));", text); \
	  sys.exit("sim-gate-chip-negative: no buffer drives egress_valid") if count != 1 else None; \
	  open(sys.argv[2], "w").write(faulty)' $(GATESIM_DIR)/port_partition/final.v $(GATESIM_DIR)/chip_negative/final.v
	$(call gatesim_list,$(GATESIM_DIR)/chip_negative/files.f,$(GATESIM_SRAM_CORE),\
	  $(GATESIM_DIR)/chip_negative/final.v $(GATESIM_DIR)/belukha_fce/final.v,$(GATESIM_BENCH_FILES),tb)
	@if ( $(call gatesim_check,sim-gate-chip-negative,$(GATESIM_DIR)/chip_negative/files.f,belukha_fce_tb,\
	    $(GATESIM_DIR)/chip_negative/workload.log,+test=workload +period_ns=8.33) ); then \
	  echo "sim-gate-chip-negative: the inverted egress_valid was not caught"; exit 1; \
	fi; \
	echo "sim-gate-chip-negative: the inverted egress_valid was refused, as expected"

# Turn the output buffer of config_ready into an inverter in a copy of the netlist, which the config run must refuse
.PHONY: sim-gate-bench-negative

sim-gate-bench-negative: $(GATESIM_DIR)/belukha_fce/final.v $(GATESIM_PARTITION_RTL) $(GATESIM_BENCH_FILES)
	@mkdir -p $(GATESIM_DIR)/bench_negative
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  faulty, count = re.subn(r"sg13g2_buf_(\d+) (\S+) \(\.A\(([^)]*)\),\s*\.X\(config_ready\)\);", \
	    r"sg13g2_inv_\1 \2 (.A(\3), .Y(config_ready));", text); \
	  sys.exit("sim-gate-bench-negative: no buffer drives config_ready") if count != 1 else None; \
	  open(sys.argv[2], "w").write(faulty)' $(GATESIM_DIR)/belukha_fce/final.v $(GATESIM_DIR)/bench_negative/final.v
	$(call gatesim_list,$(GATESIM_DIR)/bench_negative/files.f,$(GATESIM_SRAM_CORE),\
	  $(GATESIM_PARTITION_RTL) $(GATESIM_DIR)/bench_negative/final.v,$(GATESIM_BENCH_FILES),tb)
	@if ( $(call gatesim_check,sim-gate-bench-negative,$(GATESIM_DIR)/bench_negative/files.f,belukha_fce_tb,\
	    $(GATESIM_DIR)/bench_negative/config.log,+test=config +period_ns=8.33) ); then \
	  echo "sim-gate-bench-negative: the inverted config_ready was not caught"; exit 1; \
	fi; \
	echo "sim-gate-bench-negative: the inverted config_ready was refused, as expected"
