# Density of the filled layouts

FILL_DENSITY := $(BUILD)/fill/density
DENSITY_PARTITION_FILL := $(BUILD)/port_partition_fill
DENSITY_TOP_FILL := $(BUILD)/belukha_fce_fill
FILL_DENSITY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: fill-density fill-density-partition fill-density-top base-fill-negative fill-density-negative

fill-density: fill-density-partition fill-density-top

fill-density-partition: $(FILL_DENSITY)/port_partition.txt
fill-density-top: $(FILL_DENSITY)/belukha_fce.txt

# Measure every density rule of the kit's deck on a filled GDS; the top adds its table of Activ by region
$(FILL_DENSITY)/port_partition.txt: $(DENSITY_PARTITION_FILL)/port_partition.gds scripts/density_map.py
	@mkdir -p $(dir $@)
	@echo "port_partition: density map"
	@$(PYTHON_EXE) scripts/density_map.py --gds $< --top port_partition --out $@.new > $(FILL_DENSITY)/port_partition.log \
	  2>&1 || { tail -5 $(FILL_DENSITY)/port_partition.log; exit 1; }
	@mv $@.new $@
	@sed -n '/^chip /,/^run time/{/^run time/!p}' $@

$(FILL_DENSITY)/belukha_fce.txt: $(DENSITY_TOP_FILL)/belukha_fce.gds $(DENSITY_TOP_FILL)/final.def \
  scripts/density_map.py
	@mkdir -p $(dir $@)
	@echo "belukha_fce: density map with the table by region"
	@$(PYTHON_EXE) scripts/density_map.py --gds $< --top belukha_fce --def $(DENSITY_TOP_FILL)/final.def --out $@.new \
	  > $(FILL_DENSITY)/belukha_fce.log 2>&1 || { tail -5 $(FILL_DENSITY)/belukha_fce.log; exit 1; }
	@mv $@.new $@
	@sed -n '/^chip /,/^run time/{/^run time/!p}' $@

# The base-layer fill must stop on a rule file without a spacing rule and on a deck without the filler space check,
# and write no GDS
BASE_FILL_NEGATIVE := $(FILL_DENSITY)/negative

base-fill-negative: $(DENSITY_PARTITION_FILL)/metal.gds
	@rm -rf $(BASE_FILL_NEGATIVE) && mkdir -p $(BASE_FILL_NEGATIVE)
	@python3 -c "import json, sys; rules = json.load(open(sys.argv[1])); del rules['drc_rules']['AFil_c1']; \
	  json.dump(rules, open(sys.argv[2], 'w'))" $(FILL_DENSITY_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
	  $(BASE_FILL_NEGATIVE)/no_AFil_c1.json
	@sed 's/output("AFil\.b"/output("AFil.b.off"/' $(FILL_DENSITY_KIT)/tech/drc/rule_decks/sg13g2_maximal.drc \
	  > $(BASE_FILL_NEGATIVE)/no_AFil_b.drc
	@for case in "rules no_AFil_c1.json:rule AFil_c1 is missing from the kit's rule file" \
	  "deck no_AFil_b.drc:rule AFil.b is missing from the kit's deck"; do \
	  option=$${case%% *}; file=$${case#* }; file=$${file%%:*}; expected=$${case#*:}; \
	  echo "base-fill-negative: --$$option with $$file"; \
	  if $(PYTHON_EXE) scripts/base_fill.py --gds $< --top port_partition --out $(BASE_FILL_NEGATIVE)/$$option.gds \
	    --report $(BASE_FILL_NEGATIVE)/$$option.rpt --$$option $(BASE_FILL_NEGATIVE)/$$file \
	    > $(BASE_FILL_NEGATIVE)/$$option.log 2>&1; then \
	    echo "base-fill-negative: FAIL, the fill accepted $$file"; exit 1; fi; \
	  grep -F "$$expected" $(BASE_FILL_NEGATIVE)/$$option.log || \
	    { echo "base-fill-negative: FAIL, the fill stopped, but not on the missing rule"; \
	      tail -3 $(BASE_FILL_NEGATIVE)/$$option.log; exit 1; }; \
	  test ! -e $(BASE_FILL_NEGATIVE)/$$option.gds || { echo "base-fill-negative: FAIL, a GDS was written"; exit 1; }; \
	done
	@echo "base-fill-negative: refused"

# The map must stop on a density deck whose rules differ from those it measures
fill-density-negative: $(DENSITY_PARTITION_FILL)/port_partition.gds
	@rm -rf $(FILL_DENSITY)/negative_map && mkdir -p $(FILL_DENSITY)/negative_map
	@sed "s/'AFil\.g2'/'AFil.g4'/" $(FILL_DENSITY_KIT)/tech/drc/rule_decks/density.drc \
	  > $(FILL_DENSITY)/negative_map/density.drc
	@echo "fill-density-negative: a density deck with a rule the map does not know"
	@if $(PYTHON_EXE) scripts/density_map.py --gds $< --top port_partition \
	  --deck $(FILL_DENSITY)/negative_map/density.drc --out $(FILL_DENSITY)/negative_map/map.txt \
	  > $(FILL_DENSITY)/negative_map/map.log 2>&1; then \
	  echo "fill-density-negative: FAIL, the map accepted the deck"; exit 1; fi
	@grep -F "the density deck's rules differ from the map's" $(FILL_DENSITY)/negative_map/map.log || \
	  { echo "fill-density-negative: FAIL, the map stopped, but not on the deck's rules"; \
	    tail -3 $(FILL_DENSITY)/negative_map/map.log; exit 1; }
	@test ! -e $(FILL_DENSITY)/negative_map/map.txt || { echo "fill-density-negative: FAIL, a map was written"; exit 1; }
	@echo "fill-density-negative: refused"
