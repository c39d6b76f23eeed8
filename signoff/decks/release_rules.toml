# The top has some 17,000 cells and a 5 mm2 die, on which the kit's extra rules run on one core for over an hour.
# They are left out as at a release; run them with -D decks=extra_rules.
[decks]
extra_rules = false
