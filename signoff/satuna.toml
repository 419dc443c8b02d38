# Satuna-CSE chip, level satuna: the whole run
include = ["signoff/satuna.limits.toml", "signoff/satuna_impl.toml"]

# Each tool's time-out is six times its default: the decks hold a die of 8 mm2
patience = 6

# The kit's extra rules are left out of the whole run, as sign-off does at a release of over
# 10,000 cells: its latch-up and extra front-end parts ran past 180 minutes on base2/eco2. They
# run in full on the final GDS in a drc run of their own (signoff/satuna_extra_rules.toml)
[decks]
extra_rules = false
