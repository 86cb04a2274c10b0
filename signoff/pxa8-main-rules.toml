# The whole sign-off of a layout of the 8-lane derivative with the kit's
# main DRC rules, as a release of this size runs them. The kit's extra rules take over an hour
# on one core for this die, and run in a drc run of their own
# (signoff/pxa8-extra.toml, make extra-drc RUN=R).
include = ["signoff/pxa8.toml"]

[decks]
extra_rules = false
