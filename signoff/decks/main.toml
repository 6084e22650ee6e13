# Kit main deck only
[decks]
extra_rules = false
