include = "signoff/sccc_part.toml"
name = "sccc_part-extra"

# The kit's extra rules. The partition's own runs have them already, and a release of over 10,000
# cells leaves them out; this configuration runs them on the released GDS under a name of its own.
[decks]
extra_rules = true
