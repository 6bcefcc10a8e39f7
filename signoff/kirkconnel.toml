# The chip's sign-off. The kit's extra DRC rules run on one core for about three hours on this die,
# so they are left out as at a release, and the run prints that it did so;
# signoff/kirkconnel_extra_rules.toml is the same sign-off with them.
include = "signoff/kirkconnel.chip.toml"

[decks]
extra_rules = false
