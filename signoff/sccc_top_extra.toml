include = "signoff/sccc_top_layout.toml"
name = "sccc_top-extra"
patience = 3

# the kit's extra rules, which a release of over 10,000 cells leaves out
[decks]
extra_rules = true
