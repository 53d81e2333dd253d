# Variant of isar_target-spares with the kit's extra DRC rules on, for a run
# of the drc check alone: signoff run signoff/isar_target_spares_extra.toml --only drc.
include = "signoff/isar_target.common.toml"
name = "isar_target-spares-extra"

# The extra rules run on one core; the tools' time-outs are doubled.
patience = 2

[files]
synth = "build/synth/isar_target/synth.v"
def = "build/isar_target_spares/final.def"
gds = "build/isar_target_spares/final.gds"

[decks]
extra_rules = true
