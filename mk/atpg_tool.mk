# Open ATPG tool on the final netlists

ATPG_TOOL_DIR := $(BUILD)/atpg/tool
ATPG_TOOL_VERSION := 0.0.5
ATPG_TOOL := $(ATPG_TOOL_DIR)/bin/quaigh
ATPG_TOOL_SEED ?= 1

# Limits of each run, in seconds and GiB. The tool keeps a byte for every pattern and fault, and on the whole block
# that table passes 28 GiB before the end, so the memory limit stops it before the machine runs short.
ATPG_TOOL_LIMIT ?= 2700
ATPG_TOOL_MEMORY ?= 16
ATPG_TOOL_LEVELS := port_partition belukha_fce
ATPG_TOOL_NETLIST_DIR ?= $(BUILD)/eco/view/gatesim
ATPG_TOOL_CELL_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_TOOL_SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
ATPG_TOOL_SCRIPTS := scripts/atpg_tool_network.tcl scripts/atpg_tool_map.v

.PHONY: atpg-tool

# Install the pinned release. Later releases build their SAT solver from a git checkout, which the build cannot reach.
$(ATPG_TOOL):
	@mkdir -p $(ATPG_TOOL_DIR)
	@echo "atpg-tool: installing quaigh $(ATPG_TOOL_VERSION), log in $(ATPG_TOOL_DIR)/install.log"
	@cargo install quaigh --version $(ATPG_TOOL_VERSION) --locked --root $(abspath $(ATPG_TOOL_DIR)) -j 3 \
	  > $(ATPG_TOOL_DIR)/install.log 2>&1 || { tail -20 $(ATPG_TOOL_DIR)/install.log; exit 1; }

$(ATPG_TOOL_NETLIST_DIR)/%/final.v:
	@echo "atpg-tool: no netlist $@, which make atpg-release links"; exit 1

# Flat network of each level, the top with its four partitions
$(ATPG_TOOL_DIR)/port_partition.blif: $(ATPG_TOOL_NETLIST_DIR)/port_partition/final.v $(ATPG_TOOL_SCRIPTS)
$(ATPG_TOOL_DIR)/belukha_fce.blif: $(ATPG_TOOL_NETLIST_DIR)/port_partition/final.v \
  $(ATPG_TOOL_NETLIST_DIR)/belukha_fce/final.v $(ATPG_TOOL_SCRIPTS)
$(ATPG_TOOL_DIR)/%.blif:
	@mkdir -p $(ATPG_TOOL_DIR)
	@echo "atpg-tool: network of $*, log in $(ATPG_TOOL_DIR)/$*_network.log"
	@ATPG_TOP=$* ATPG_NETWORK=$@ ATPG_NETLISTS="$(filter %/final.v,$^)" ATPG_CELL_LIB=$(ATPG_TOOL_CELL_LIB) \
	  ATPG_SRAM_LIBS="$(ATPG_TOOL_SRAM_LIBS)" yosys -c scripts/atpg_tool_network.tcl \
	  > $(ATPG_TOOL_DIR)/$*_network.log 2>&1 || { tail -5 $(ATPG_TOOL_DIR)/$*_network.log; exit 1; }
	@grep "^atpg-tool: named" $(ATPG_TOOL_DIR)/$*_network.log

# Run the tool on both levels side by side, each under the time and memory limits. It is single-threaded.
atpg-tool: $(ATPG_TOOL) $(foreach level,$(ATPG_TOOL_LEVELS),$(ATPG_TOOL_DIR)/$(level).blif)
	@rm -f $(foreach level,$(ATPG_TOOL_LEVELS),$(ATPG_TOOL_DIR)/$(level).summary)
	@pids=""; \
	for level in $(ATPG_TOOL_LEVELS); do \
	  nice -n 10 python3 scripts/atpg_tool_run.py --name $$level --tool $(ATPG_TOOL) \
	    --network $(ATPG_TOOL_DIR)/$$level.blif --patterns $(ATPG_TOOL_DIR)/$$level.patterns --seed $(ATPG_TOOL_SEED) \
	    --limit $(ATPG_TOOL_LIMIT) --memory $(ATPG_TOOL_MEMORY) --log $(ATPG_TOOL_DIR)/$$level.log \
	    --summary $(ATPG_TOOL_DIR)/$$level.summary & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(ATPG_TOOL_LEVELS); do \
	  verdict=$$(grep "^verdict" $(ATPG_TOOL_DIR)/$$level.summary 2>/dev/null | cut -c19-); \
	  echo "atpg-tool: $$level: $${verdict:-FAIL, no summary}"; \
	done; \
	exit $$status
