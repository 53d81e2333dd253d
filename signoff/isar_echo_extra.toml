# Variant of isar_echo with the kit's extra DRC rules on, for a run of the drc
# check alone: signoff run signoff/isar_echo_extra.toml --only drc.
include = "signoff/isar_echo.common.toml"
name = "isar_echo-extra"

# The extra rules run on one core; the tools' time-outs are doubled.
patience = 2

design = "designs/isar_echo.json"

[files]
synth = "build/synth/isar_echo/synth.v"
def = "build/isar_echo/final.def"
gds = "build/isar_echo/final.gds"

[decks]
extra_rules = true
