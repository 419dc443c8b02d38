# Satuna-CSE chip, level satuna: the kit's extra rules in full, run as
#   signoff run signoff/satuna_extra_rules.toml --only drc --out build/signoff/satuna-extra-rules
include = ["signoff/satuna.limits.toml", "signoff/satuna_impl.toml"]
name = "satuna"

# Time-outs twelve times the default, so that the latch-up and extra front-end parts can end
patience = 12
