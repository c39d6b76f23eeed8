# The kit's extra DRC rules on the filled top

DRC_EXTRA_TOP := $(BUILD)/signoff/belukha_fce_fill_extra

.PHONY: drc-extra-top

# Run sign-off's DRC on the filled top with the main, extra and density rules. The extra rules run on one core.
drc-extra-top: fill-views
	signoff run signoff/belukha_fce_fill.toml -D decks=extra_rules --only drc -j 1 --out $(DRC_EXTRA_TOP)
