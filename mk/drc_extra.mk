# The kit's extra DRC rules on the filled top

DRC_EXTRA_TOP := $(BUILD)/signoff/belukha_fce_fill_extra

.PHONY: drc-extra-top

# Run sign-off's DRC on the filled top with the main, extra and density rules. The extra rules run on one core, and
# the run reads the filled views as they stand, so that it can go beside make signoff.
drc-extra-top:
	@test -s $(BUILD)/belukha_fce_fill/belukha_fce.gds || { echo "drc-extra-top: no filled top, run make fill-views"; exit 1; }
	signoff run signoff/belukha_fce_fill.toml -D decks=extra_rules --only drc -j 1 --out $(DRC_EXTRA_TOP)
