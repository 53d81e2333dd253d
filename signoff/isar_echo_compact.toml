# The compact derivative of the top (release 1.4), with the partition of
# release 1.2, judged with the checks of the top against its own locked
# limits and the synthesized RTL of the top.
include = ["signoff/isar_echo_compact.limits.toml", "signoff/isar_echo.checks.toml"]
design = "designs/isar_echo_compact.json"

# The judged layout is the one with spares. The hold ECO reads the
# parasitics of the routed layout before it (-D layout=isar_echo_compact).
[vars]
layout = "isar_echo_compact_spares"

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

# The release bars leave the kit's extra DRC rules out over 10,000 cells.
[decks]
extra_rules = false

# GOALS
# The planned outline, 4,840.8 x 1,587.6 um, within 1% (doc/change_1.4.rst)
[[goal]]
figure = "die_area_um2"
min = 7608401
max = 7762107
