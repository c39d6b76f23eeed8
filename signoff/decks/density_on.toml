# The kit's density rules on the layout as routed, which carries no fill
[decks]
density = true
