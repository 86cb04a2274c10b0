# The kit's extra DRC rules on a released 16-lane layout. Sign-off leaves
# them out of a release over 10,000 cells; this file adds them, for a drc run
# of its own: signoff run signoff/pxa-extra.toml --only drc -D variant=V
# -D run=R -D design=D --out build/signoff/extra-R  (make extra-drc RUN=R).
include = ["signoff/pxa.toml"]

[decks]
extra_rules = true
