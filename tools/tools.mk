# Tool commands and options

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

SYNTH_THREADS := 4
PNR_THREADS := 8
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_JOB := tools/equiv_job.yaml

# run_synth LEVEL TOP FILES SDC BLACKBOXES
define run_synth
@echo "$(1): synthesis"
@SYNTH_TOP=$(2) SYNTH_OUT=$(BUILD)/$(1) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOXES="$(5)" \
  SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
@grep -h "FLOW-040" $(BUILD)/$(1)/synth.log || true
endef

# Hooks for the layout stages: wire estimates from the extraction rules, and repair after detailed routing
PNR_HOOKS := tools/estimate_hook.tcl tools/routed_repair_hook.tcl

# run_pnr SCRIPT LOG
run_pnr = PNR_ESTIMATE_HOOK=$(abspath tools/estimate_hook.tcl) PNR_ROUTED_REPAIR_HOOK=$(abspath tools/routed_repair_hook.tcl) \
  $(PNR) -exit $(1) > $(2) 2>&1 || { grep -E "ERROR|Error" $(2) | tail -5; exit 1; }

# A testbench run that dumps every signal, arrays too, for the power estimate
# bench_trace_run FILE_LIST TOP SEED PLUSARGS VCD
bench_trace_run = $(call bench_simulator_run,$(1),$(2),$(3),$(4)) --threads 4 -vcd $(5) +vcd_arrays

# Messages that a stage must not print: SDC names that match nothing, and lists left empty by them
PNR_LOG_FAILURES := STA-0366|STA-0363|STA-0364|STA-0365|STA-0367|STA-0471

# Reference and equivalence job for a level; the netlist must lie one folder below the job's folder. With several
# clocks the job needs control_rule: off, which leaves glitches and crossings unchecked.
# run_equiv LEVEL TOP FILES BLACKBOXES CLOCKS
define run_equiv
@echo "$(1): equivalence with the RTL"
@rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
@$(SYNTH) ref --top $(2) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),--lib $(call sram_view,$(macro),lib)) $(foreach box,$(4),--blackbox $(box)) \
  --remove-port scan_out -o $(BUILD)/$(1)/equiv/in/ref.v $(3) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
@python3 scripts/drop_scan_outputs.py $(BUILD)/$(1)/gate.v $(2) > $(BUILD)/$(1)/equiv/in/net.v
@cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/equiv/in/stages
@sed -e 's|@TOP@|$(2)|g' -e 's|@LIBS@|$(abspath $(PLATFORM_DIR))/lib/sg13g2_stdcell_slow_1p08V_125C.lib$(foreach macro,$(SRAM_MACROS),, $(abspath $(call sram_view,$(macro),lib)))|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e "s|@CLOCKS@|$(foreach clock,$(5),'$(clock)',)|" \
  -e 's|,\]|]|' $(EQUIV_JOB) > $(BUILD)/$(1)/equiv/job.yaml
@$(if $(word 2,$(5)),echo 'control_rule: off' >> $(BUILD)/$(1)/equiv/job.yaml,true)
@cd $(realpath $(BUILD))/$(1)/equiv && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef
