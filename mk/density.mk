# Layer density of the ECO layouts, by the kit's density deck

DENSITY_DIR := $(BUILD)/density
DENSITY_DECK_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DENSITY_THREADS := 4
DENSITY_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

.PHONY: density

# Run the deck on each level's GDS, print each layer's density against its window, and fail on any violated rule or a
# missing layer line. The layouts carry no metal or active fill.
density: $(BUILD)/port_partition_eco/port_partition.gds $(BUILD)/belukha_fce_eco/belukha_fce.gds
	@status=0; \
	for level in port_partition belukha_fce; do \
	  rm -rf $(DENSITY_DIR)/$$level; mkdir -p $(DENSITY_DIR)/$$level; \
	  echo "density: $$level, log in $(DENSITY_DIR)/$$level/density.log"; \
	  ( cd $(DENSITY_DIR)/$$level && $(PYTHON_EXE) $(DENSITY_DECK_DIR)/run_drc.py \
	    --path=$(abspath $(BUILD))/$${level}_eco/$$level.gds --topcell=$$level --density_only \
	    --density_thr=$(DENSITY_THREADS) --run_dir=. ) > $(DENSITY_DIR)/$$level/density.log 2>&1; \
	  for layer in $(DENSITY_LAYERS); do \
	    line=$$(grep -o ": $$layer  *Density % = .*" $(DENSITY_DIR)/$$level/density.log | tail -1 | cut -c3-); \
	    if [ -z "$$line" ]; then echo "density: $$level: no density line for $$layer"; status=1; \
	    else echo "density: $$level: $$line"; fi; \
	  done; \
	  violated=$$(grep -o "Violated rules are : .*" $(DENSITY_DIR)/$$level/density.log | tail -1); \
	  if [ -n "$$violated" ]; then echo "density: $$level: FAIL, $$violated"; status=1; \
	  elif grep -q "Completed running Density checks" $(DENSITY_DIR)/$$level/density.log; then \
	    echo "density: $$level: PASS"; \
	  else echo "density: $$level: the deck did not finish"; status=1; fi; \
	done; \
	exit $$status
