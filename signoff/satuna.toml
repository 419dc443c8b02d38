# Satuna-CSE chip, level satuna: the whole run
include = ["signoff/satuna.limits.toml", "signoff/satuna_impl.toml"]

# Each tool's time-out is six times its default: the decks hold a die of 8 mm2
patience = 6

# The kit's extra rules are left out of the whole run, as sign-off does at a release of over
# 10,000 cells: its latch-up and extra front-end parts ran past 180 minutes on base2/eco2. They
# run in full on the final GDS in a drc run of their own (signoff/satuna_extra_rules.toml)
[decks]
extra_rules = false

# Release 1.1's setup target (README, Targets): at least +0.170 ns at the slow corner in the
# functional and MBIST modes. flow/eco.tcl reads these bounds, and its rounds go on while a figure
# lies below them.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.170

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.170
