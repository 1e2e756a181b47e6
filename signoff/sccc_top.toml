include = "signoff/sccc_top_layout.toml"

# the kit's extra rules run in a configuration of their own (sccc_top-extra), since they take
# over an hour on this die; a release of over 10,000 cells leaves them out too
[decks]
extra_rules = false
