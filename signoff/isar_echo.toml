# The sign-off configuration of the 2:1 top: the checks of isar_echo.common.toml
# with the kit's main DRC rules, on the layout with spares. The extra rules run
# in the variant isar_echo_extra.toml.
include = "signoff/isar_echo.common.toml"
design = "designs/isar_echo.json"

# The judged layout is the one with spares. The hold ECO reads the
# parasitics of the routed layout before it (-D layout=isar_echo).
[vars]
layout = "isar_echo_spares"

[files]
synth = "build/synth/isar_echo/synth.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

# The partition as placed four times: its 1.2 views
[[macro]]
name = "isar_target"
lef = "build/isar_target_spares/abstract/isar_target.lef"
gds = "build/isar_target_spares/final.gds"
lib = { slow = "build/isar_target_spares/abstract/isar_target_slow.lib", typical = "build/isar_target_spares/abstract/isar_target_typ.lib", fast = "build/isar_target_spares/abstract/isar_target_fast.lib" }

# Over 10,000 cells the release bars leave the kit's extra DRC rules out,
# and this configuration does the same, so that every run judges what the
# release run judges.
[decks]
extra_rules = false
