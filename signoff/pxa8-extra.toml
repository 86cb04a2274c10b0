# The kit's extra DRC rules on a layout of the 8-lane derivative. Sign-off leaves
# them out of a release over 10,000 cells; this file adds them, for a drc run
# of its own: signoff run signoff/pxa8-extra.toml --only drc -D run=R
# --out build/signoff/extra-R  (make extra-drc RUN=R).
include = ["signoff/pxa8.toml"]

[decks]
extra_rules = true
