# Variant of isar_echo with the kit's extra DRC rules on, for a run of the drc
# check alone: signoff run signoff/isar_echo_extra.toml --only drc.
include = "signoff/isar_echo.common.toml"
name = "isar_echo-extra"

# The extra rules run on one core; the tools' time-outs are doubled.
patience = 2

design = "designs/isar_echo.json"

[files]
synth = "build/synth/isar_echo/synth.v"
def = "build/isar_echo_spares/final.def"
gds = "build/isar_echo_spares/final.gds"

# The partition as placed four times: its 1.2 views
[[macro]]
name = "isar_target"
lef = "build/isar_target_spares/abstract/isar_target.lef"
gds = "build/isar_target_spares/final.gds"
lib = { slow = "build/isar_target_spares/abstract/isar_target_slow.lib", typical = "build/isar_target_spares/abstract/isar_target_typ.lib", fast = "build/isar_target_spares/abstract/isar_target_fast.lib" }

[decks]
extra_rules = true
