# Kit main deck with its extra rules
[decks]
extra_rules = true
