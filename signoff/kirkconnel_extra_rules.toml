# The chip's whole sign-off with the kit's extra DRC rules, run once on a release GDS
include = "signoff/kirkconnel.chip.toml"
name = "kirkconnel"

[decks]
extra_rules = true
