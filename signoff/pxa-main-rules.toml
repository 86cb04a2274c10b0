# The whole sign-off of a 16-lane layout with the kit's main DRC rules, as
# a release of this size runs them. The kit's extra rules take over an hour
# on one core for this die, and run in a drc run of their own
# (signoff/pxa-extra.toml, make extra-drc RUN=R).
include = ["signoff/pxa.toml"]

[decks]
extra_rules = false
