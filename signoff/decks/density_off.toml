# The kit's density rules left out, as at a release
[decks]
density = false
