# Satuna-CSE chip, level satuna: the kit's extra rules in full on ECO 1's GDS, run as
#   signoff run signoff/satuna_eco1_extra_rules.toml --only drc --out build/signoff/satuna_eco1-extra-rules
# The deck reads the GDS alone; the ECO's whole run is signoff/satuna_eco1.toml
include = ["signoff/satuna.limits.toml"]
name = "satuna_eco1"

# Time-outs twelve times the default, so that the latch-up and extra front-end parts can end
patience = 12

design = "build/eco1/src/design.json"

# Views copied by make eco1-chip from the last variant of the ECO; the GDS has seal ring and fill
[vars]
chip = "build/eco1/chip"

[files]
synth = "$chip/satuna_chip_synth.v"
odb = "$chip/satuna_chip.odb"
gds = "$chip/satuna_chip.gds"

# Corners and macros as in signoff/satuna_eco1.toml, so that the deck reads the SRAMs as the
# whole run does
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
