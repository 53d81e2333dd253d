# The sign-off configuration of isar_echo: the checks of isar_echo.common.toml with
# the kit's main DRC rules. The extra rules run in the variant
# isar_echo_extra.toml.
include = "signoff/isar_echo.common.toml"
design = "designs/isar_echo.json"

[files]
synth = "build/synth/isar_echo/synth.v"
def = "build/isar_echo/final.def"
gds = "build/isar_echo/final.gds"

# The partition as placed four times: its 1.0 views
[[macro]]
name = "isar_target"
lef = "build/isar_target/abstract/isar_target.lef"
gds = "build/isar_target/final.gds"
lib = { slow = "build/isar_target/abstract/isar_target_slow.lib", typical = "build/isar_target/abstract/isar_target_typ.lib", fast = "build/isar_target/abstract/isar_target_fast.lib" }

# Over 10,000 cells the release bars leave the kit's extra DRC rules out,
# and this configuration does the same, so that every run judges what the
# release run judges.
[decks]
extra_rules = false
