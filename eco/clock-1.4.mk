# Release 1.4 clock-balance ECO of the top, on the routed database of the 1.1 top ECO

# Kept as the record of the earlier releases. It runs at commit 5da04d2, where rtl/ holds release 1.0, eco/ the
# patches of release 1.1, and mk/ this file.

TOP_CLOCK := $(BUILD)/belukha_fce_clk
CLOCK_VIEW := $(ECO)/clock_view

.PHONY: eco-clock clock-views

eco-clock: $(TOP_CLOCK)/belukha_fce.gds

# Delay the top's own tree ahead of its root buffer, and route the changed nets
$(TOP_CLOCK)/eco.inputs: $(TOP_ECO)/final.odb $(TOP_ECO_VIEWS) FORCE
	$(call stamp,$(TOP_ECO)/final.odb $(TOP_ECO_VIEWS) $(BUILD)/belukha_fce/flow.sdc $(FLOW_COMMON) flow/eco.tcl \
	  flow/belukha_fce/setup.tcl flow/belukha_fce/eco_clock.tcl,$(FLOW_CORNERS))

$(TOP_CLOCK)/eco.odb: $(TOP_CLOCK)/eco.inputs
	$(call eco_stage,belukha_fce,$(TOP_CLOCK),belukha_fce/eco_clock,$(TOP_ECO)/final.odb,CORNERS="$(FLOW_CORNERS)")
	@grep -h "^eco_clock: " $(TOP_CLOCK)/eco_clock.log

$(TOP_CLOCK)/final.inputs: $(TOP_CLOCK)/eco.odb FORCE
	$(call stamp,$< $(TOP_ECO_VIEWS) $(BUILD)/belukha_fce/flow.sdc $(FLOW_COMMON) flow/final.tcl,$(FLOW_CORNERS))

$(TOP_CLOCK)/final.odb $(TOP_CLOCK)/final.def $(TOP_CLOCK)/final.spef &: $(TOP_CLOCK)/final.inputs
	$(call eco_stage,belukha_fce,$(TOP_CLOCK),final,$(TOP_CLOCK)/eco.odb,CORNERS="$(FLOW_CORNERS)")

# Merge with the partition's 1.1 layout, then check that the top's wires reach every connected pin
$(TOP_CLOCK)/gds.inputs: $(TOP_CLOCK)/final.def $(PARTITION_ECO)/port_partition.gds FORCE
	$(call stamp,$< $(PARTITION_ECO)/port_partition.gds $(PARTITION_ECO)/port_partition.lef $(GDS_SCRIPT) \
	  scripts/check_pin_reach.py $(CELL_GDS))

$(TOP_CLOCK)/belukha_fce.gds: $(TOP_CLOCK)/gds.inputs
	@echo "belukha_fce: GDS of the clock ECO"
	@$(PYTHON_EXE) $(GDS_SCRIPT) --def $(TOP_CLOCK)/final.def --out $@ --map $(GDS_MAP) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef)) $(PARTITION_ECO)/port_partition.lef \
	  --gds $(CELL_GDS) $(PARTITION_ECO)/port_partition.gds \
	  --allow-empty 'RM_IHPSG13_.P_BITKIT_.*' > $(TOP_CLOCK)/gds.log 2>&1 || { tail -20 $(TOP_CLOCK)/gds.log; exit 1; }
	@tail -3 $(TOP_CLOCK)/gds.log
	@$(PYTHON_EXE) scripts/check_pin_reach.py --gds $@ --def $(TOP_CLOCK)/final.def --block port_partition

# The top's views, one corner to a session
$(TOP_CLOCK)/abstract.inputs: $(TOP_CLOCK)/final.odb $(BUILD)/belukha_fce/views.sdc FORCE
	$(call stamp,$< $(TOP_CLOCK)/final.spef $(BUILD)/belukha_fce/views.sdc $(TOP_ECO_VIEWS) $(FLOW_COMMON) flow/abstract.tcl)

$(TOP_CLOCK)/belukha_fce.lef $(TOP_CLOCK)/belukha_fce_slow.lib &: $(TOP_CLOCK)/abstract.inputs
	$(call eco_stage,belukha_fce,$(TOP_CLOCK),abstract,$(TOP_CLOCK)/final.odb,LIB_CORNER=slow \
	  VIEWS_SDC=$(BUILD)/belukha_fce/views.sdc VIEWS_SPEF=$(TOP_CLOCK)/final.spef)

$(TOP_CLOCK)/belukha_fce_typ.lib $(TOP_CLOCK)/belukha_fce_fast.lib: $(TOP_CLOCK)/belukha_fce_%.lib: $(TOP_CLOCK)/abstract.inputs
	$(call eco_stage,belukha_fce,$(TOP_CLOCK),abstract,$(TOP_CLOCK)/final.odb,LIB_CORNER=$* \
	  VIEWS_SDC=$(BUILD)/belukha_fce/views.sdc VIEWS_SPEF=$(TOP_CLOCK)/final.spef)

# Extraction as sign-off makes it, for the project's own timing checks
$(TOP_CLOCK)/extract.inputs: $(TOP_CLOCK)/final.def $(PARTITION_ECO)/port_partition.lef FORCE
	$(call stamp,$< $(PARTITION_ECO)/port_partition.lef flow/fill_extract.tcl $(FILL_RCX_RULES))

$(TOP_CLOCK)/extracted.spef: $(TOP_CLOCK)/extract.inputs
	$(call fill_extract,$(TOP_CLOCK),$(abspath $(PARTITION_ECO)/port_partition.lef),0,$@)

clock-views: eco-views $(TOP_CLOCK)/belukha_fce.gds $(TOP_CLOCK)/belukha_fce.lef \
  $(foreach corner,slow typ fast,$(TOP_CLOCK)/belukha_fce_$(corner).lib) $(TOP_CLOCK)/extracted.spef

# ----------------------------------------------------------------------------------------------------------------
# the project's own checks on the clock ECO's layouts: the ECO's view folder with the top taken from the clock ECO

CLOCK_VIEW_SETTINGS = ECO_VIEW=$(CLOCK_VIEW) ECO_VIEW_TOP=$(TOP_CLOCK)

.PHONY: clock-view clock-timing flowcheck-clock clock-checks

clock-view: clock-views
	@$(MAKE) --no-print-directory $(CLOCK_VIEW_SETTINGS) eco-view

clock-timing: clock-views
	@$(MAKE) --no-print-directory $(CLOCK_VIEW_SETTINGS) eco-timing

# Arrival, branch and slack of every clk flop, before and after the ECO
.PHONY: eco-leaves clock-leaves-after
eco-leaves: eco-view
	@$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) timing-snapshot clock-leaves

clock-leaves-after: clock-view
	@$(MAKE) --no-print-directory $(CLOCK_VIEW_SETTINGS) eco-leaves

# Floorplan, scan and spare cells of the clock ECO's top
flowcheck-clock: $(TOP_CLOCK)/final.def
	python3 scripts/check_floorplan.py belukha_fce $(TOP_CLOCK)/final.def --floorplan $(BUILD)/belukha_fce/floorplan.def \
	  --chains $(BUILD)/belukha_fce/scan_chains.txt --partition-lef $(PARTITION_ECO)/port_partition.lef --spares

clock-checks: eco-source
	@status=0; \
	for check in flowcheck-clock equiv-clock equiv-clock-negative clock-histogram; do \
	  $(MAKE) --no-print-directory $$check || { echo "clock-checks: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory $(CLOCK_VIEW_SETTINGS) eco-view-checks || { echo "clock-checks: eco-view-checks failed"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------------------------------------------
# equivalence of the clock ECO's netlist with the 1.1 top netlist

CLOCK_EQUIV := $(ECO)/clock_equiv
CLOCK_EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) $(PARTITION_ECO)/port_partition_slow.lib
CLOCK_EQUIV_CLOCKS := clk test_clk tck

.PHONY: equiv-clock equiv-clock-negative

equiv-clock: $(TOP_CLOCK)/final.def $(PARTITION_ECO)/port_partition_slow.lib
	@echo "belukha_fce: the clock ECO's netlist against the 1.1 netlist"
	$(call run_equiv_netlists,$(CLOCK_EQUIV)/run,$(TOP_ECO)/final.v,$(TOP_CLOCK)/final.v,belukha_fce,\
	  $(CLOCK_EQUIV_LIBS),$(CLOCK_EQUIV_CLOCKS))

# The check must refuse a netlist in which one logic gate has another function
equiv-clock-negative: $(TOP_CLOCK)/final.def $(PARTITION_ECO)/port_partition_slow.lib
	@mkdir -p $(CLOCK_EQUIV)
	@awk '!done && /^ *sg13g2_nand2_1 / && $$2 !~ /^spare_/ { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' \
	  $(TOP_CLOCK)/final.v > $(CLOCK_EQUIV)/mutant.v
	@! cmp -s $(TOP_CLOCK)/final.v $(CLOCK_EQUIV)/mutant.v || { echo "equiv-clock-negative: no gate to change"; exit 1; }
	@if $(MAKE) --no-print-directory -s equiv-clock-run EQUIV_RUN=$(CLOCK_EQUIV)/negative \
	  EQUIV_CANDIDATE=$(CLOCK_EQUIV)/mutant.v > $(CLOCK_EQUIV)/negative.log 2>&1; then \
	  echo "equiv-clock-negative: FAIL, a netlist with a NAND made a NOR passed"; exit 1; fi
	@grep -q "^NOT-EQUIVALENT" $(CLOCK_EQUIV)/negative/equiv.log || \
	  { tail -5 $(CLOCK_EQUIV)/negative.log; echo "equiv-clock-negative: FAIL, refused for another reason"; exit 1; }
	@echo "equiv-clock-negative: refused"

.PHONY: equiv-clock-run
equiv-clock-run:
	$(call run_equiv_netlists,$(EQUIV_RUN),$(TOP_ECO)/final.v,$(EQUIV_CANDIDATE),belukha_fce,$(CLOCK_EQUIV_LIBS),\
	  $(CLOCK_EQUIV_CLOCKS))

# The insertion-delay histograms and the worst slack by level, before and after the ECO
.PHONY: clock-histogram
clock-histogram: eco-leaves clock-leaves-after
	@python3 scripts/clock_histogram.py $(CLOCK_VIEW)/sta/leaves --before $(ECO_VIEW)/sta/leaves
