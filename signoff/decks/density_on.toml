# The kit's density rules
[decks]
density = true
