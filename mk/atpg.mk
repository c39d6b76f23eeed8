# Stuck-at test patterns of the whole block

ATPG_DIR = $(BUILD)/atpg
ATPG_SEED ?= 1
ATPG_THREADS ?= 8
ATPG_SAT_TIMEOUT ?= 20000
ATPG_SAMPLE_SEED := 1001
ATPG_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_MACRO_LIBERTY := $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
ATPG_GATESIM = $(BUILD)/gatesim
ATPG_NETLISTS = $(ATPG_GATESIM)/port_partition/final.v $(ATPG_GATESIM)/belukha_fce/final.v
ATPG_CHAINS = $(ATPG_GATESIM)/scan/belukha_fce_scan_chains.txt
ATPG_OUTPUTS = $(ATPG_DIR)/patterns.txt $(ATPG_DIR)/report.txt $(ATPG_DIR)/faults.txt $(ATPG_DIR)/sample.txt \
  $(ATPG_DIR)/sample_points.txt $(ATPG_DIR)/pins.txt

# Test coverage targets in percent, by level
ATPG_TARGETS := block=98 top=97 u_port0=97 u_port1=97 u_port2=97 u_port3=97

ATPG_PATTERNS = $(ATPG_DIR)/patterns.txt
ATPG_REPORT = $(ATPG_DIR)/report.txt
ATPG_SAMPLE = $(ATPG_DIR)/sample.txt
ATPG_SAMPLE_POINTS = $(ATPG_DIR)/sample_points.txt

.PHONY: atpg atpg-coverage atpg-negative atpg-classes-negative

# Build the fault simulator, installing the solver's headers where the machine lacks them
$(ATPG_DIR)/engine: atpg/engine.cpp
	@mkdir -p $(dir $@)
	@test -f /usr/include/z3++.h || { echo "atpg: installing libz3-dev"; \
	  apt-get update -qq && apt-get install -y -qq libz3-dev; }
	g++ -O2 -std=c++17 -pthread -o $@ $< -lz3

$(ATPG_DIR)/model.inputs: $(ATPG_NETLISTS) $(ATPG_CHAINS) FORCE
	$(call stamp,$(ATPG_NETLISTS) $(ATPG_CHAINS) atpg/model.py $(ATPG_LIBERTY) $(ATPG_MACRO_LIBERTY))

$(ATPG_DIR)/model.txt: $(ATPG_DIR)/model.inputs
	python3 atpg/model.py --liberty $(ATPG_LIBERTY) $(ATPG_MACRO_LIBERTY:%=--macro-liberty %) \
	  --top-netlist $(ATPG_GATESIM)/belukha_fce/final.v --partition-netlist $(ATPG_GATESIM)/port_partition/final.v \
	  --chains $(ATPG_CHAINS) -o $@

$(ATPG_DIR)/atpg.inputs: $(ATPG_DIR)/model.txt $(ATPG_DIR)/engine FORCE
	$(call stamp,$(ATPG_DIR)/model.txt atpg/engine.cpp,$(ATPG_SEED) $(ATPG_THREADS) $(ATPG_SAT_TIMEOUT) \
	  $(ATPG_SAMPLE_SEED))

# The seed and the thread count fix the patterns, the sample seed the planted faults
$(ATPG_OUTPUTS) &: $(ATPG_DIR)/atpg.inputs
	@echo "atpg: generating patterns, $(ATPG_THREADS) threads, seed $(ATPG_SEED), log in $(ATPG_DIR)/engine.log"
	@$(ATPG_DIR)/engine --model $(ATPG_DIR)/model.txt --patterns $(ATPG_DIR)/patterns.txt \
	  --report $(ATPG_DIR)/report.txt --faults $(ATPG_DIR)/faults.txt --sample $(ATPG_DIR)/sample.txt \
	  --sample-seed $(ATPG_SAMPLE_SEED) --sample-points $(ATPG_DIR)/sample_points.txt \
	  --pins $(ATPG_DIR)/pins.txt --seed $(ATPG_SEED) --threads $(ATPG_THREADS) --sat-timeout $(ATPG_SAT_TIMEOUT) \
	  > $(ATPG_DIR)/engine.log 2>&1 || { tail -20 $(ATPG_DIR)/engine.log; echo "atpg: pattern generation failed"; \
	  rm -f $(ATPG_OUTPUTS); exit 1; }
	@grep -E "^engine: (chain test|deterministic|classified|[0-9]+ patterns kept|[0-9]+ possible|[0-9]+ unload|sample)" \
	  $(ATPG_DIR)/engine.log

# The class summary, which fails on an SCE fault of a chain flop called redundant while its D is not its SCD
$(ATPG_DIR)/classes.txt: $(ATPG_DIR)/faults.txt atpg/classes.py
	@python3 atpg/classes.py --model $(ATPG_DIR)/model.txt --faults $(ATPG_DIR)/faults.txt -o $@.new
	@mv $@.new $@

# The class check must refuse a fault list in which a detected SCE stuck-at-0 fault is called redundant
atpg-classes-negative: $(ATPG_DIR)/classes.txt
	@mkdir -p $(ATPG_DIR)/negative
	@python3 atpg/classes.py --model $(ATPG_DIR)/model.txt --faults $(ATPG_DIR)/faults.txt \
	  --relabel-sce $(ATPG_DIR)/negative/faults.txt -o $(ATPG_DIR)/negative/classes.txt > /dev/null
	@if python3 atpg/classes.py --model $(ATPG_DIR)/model.txt --faults $(ATPG_DIR)/negative/faults.txt \
	  -o $(ATPG_DIR)/negative/classes.txt > $(ATPG_DIR)/negative/classes.log 2>&1; then \
	  echo "atpg-classes-negative: FAIL, a testable SCE fault called redundant passed"; exit 1; fi
	@grep -q "redundant although D is not SCD" $(ATPG_DIR)/negative/classes.log || \
	  { tail -3 $(ATPG_DIR)/negative/classes.log; echo "atpg-classes-negative: FAIL, refused for another reason"; exit 1; }
	@echo "atpg-classes-negative: refused, $$(grep -m1 'redundant although' $(ATPG_DIR)/negative/classes.log)"

atpg: $(ATPG_OUTPUTS) $(ATPG_DIR)/classes.txt
	@grep -E "^(patterns|tester_time_ms|data_volume_mbit|unknown_bits) " $(ATPG_DIR)/report.txt | sed 's/^/atpg: /'
	@grep -E "^[a-z_0-9]+ collapsed (test|fault)_coverage " $(ATPG_DIR)/report.txt | sed 's/^/atpg: /'

# Each level's test coverage of the collapsed faults against its target
atpg-coverage: atpg
	@status=0; \
	for target in $(ATPG_TARGETS); do \
	  level=$${target%%=*}; goal=$${target#*=}; \
	  figure=$$(awk -v l=$$level '$$1 == l && $$2 == "collapsed" && $$3 == "test_coverage" {print $$4}' \
	    $(ATPG_DIR)/report.txt); \
	  if [ -z "$$figure" ]; then echo "atpg-coverage: no test coverage of $$level in the report"; status=1; continue; fi; \
	  if awk -v f=$$figure -v g=$$goal 'BEGIN {exit !(f >= g)}'; then verdict=met; else verdict=MISSED; status=1; fi; \
	  echo "atpg-coverage: $$level $$figure% against $$goal%, $$verdict"; \
	done; \
	exit $$status

# A chain description with two flops of chain 0 swapped must stop the generator at its shift check
atpg-negative: $(ATPG_DIR)/engine $(ATPG_NETLISTS) $(ATPG_CHAINS)
	@mkdir -p $(ATPG_DIR)/negative
	@awk '/^chain 0 / {chain = 1; print; next} chain && n < 2 && /^  / {held[n++] = $$0; if (n == 2) \
	  {print held[1]; print held[0]}; next} {print}' $(ATPG_CHAINS) > $(ATPG_DIR)/negative/chains.txt
	@python3 atpg/model.py --liberty $(ATPG_LIBERTY) $(ATPG_MACRO_LIBERTY:%=--macro-liberty %) \
	  --top-netlist $(ATPG_GATESIM)/belukha_fce/final.v --partition-netlist $(ATPG_GATESIM)/port_partition/final.v \
	  --chains $(ATPG_DIR)/negative/chains.txt -o $(ATPG_DIR)/negative/model.txt > /dev/null
	@if $(ATPG_DIR)/engine --model $(ATPG_DIR)/negative/model.txt --patterns $(ATPG_DIR)/negative/patterns.txt \
	  --report $(ATPG_DIR)/negative/report.txt --threads 2 --random-batches 1 > $(ATPG_DIR)/negative/engine.log 2>&1; \
	  then echo "atpg-negative: FAIL, the generator accepted a chain description with two flops swapped"; exit 1; fi
	@grep -q "shift errors in the chain test frames" $(ATPG_DIR)/negative/engine.log || \
	  { tail -5 $(ATPG_DIR)/negative/engine.log; echo "atpg-negative: FAIL, stopped for another reason"; exit 1; }
	@echo "atpg-negative: refused, $$(grep -m1 'does not shift' $(ATPG_DIR)/negative/engine.log | sed 's/^engine: //')"

# ----------------------------------------------------------------------------------------------------------------
# patterns and their checks on the netlists of a release: generation, its negative cases, the first patterns at the
# pins, every pattern in parallel and its negative case without the X mask, the planted-fault sample, the sample
# check's and the pattern check's negative cases, and the targets

ATPG_CHECKS := atpg atpg-negative atpg-classes-negative sim-atpg-serial sim-atpg sim-atpg-unmasked sim-atpg-faults \
  sim-atpg-faults-negative sim-atpg-negative atpg-coverage
