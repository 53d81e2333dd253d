# The sign-off configuration of isar_target: the checks of isar_target.common.toml with
# the kit's main DRC rules. The extra rules run in the variant
# isar_target_extra.toml.
include = "signoff/isar_target.common.toml"

[files]
synth = "build/synth/isar_target/synth.v"
def = "build/isar_target/final.def"
gds = "build/isar_target/final.gds"

# Over 10,000 cells the release bars leave the kit's extra DRC rules out,
# and this configuration does the same, so that every run judges what the
# release run judges.
[decks]
extra_rules = false
