# Release 1.2: spare cells in the top's routed 1.1 layout, judged with the
# checks and locked limits of isar_echo and compared with that layout. The
# RTL and its synthesis are those of release 1.1.
include = "signoff/isar_echo.common.toml"
name = "isar_echo-spares"
design = "designs/isar_echo_eco.json"

[files]
synth = "build/synth/isar_echo_eco/synth.v"
def = "build/isar_echo_spares/final.def"
gds = "build/isar_echo_spares/final.gds"

# The partition as placed four times: its 1.2 views
[[macro]]
name = "isar_target"
lef = "build/isar_target_spares/abstract/isar_target.lef"
gds = "build/isar_target_spares/final.gds"
lib = { slow = "build/isar_target_spares/abstract/isar_target_slow.lib", typical = "build/isar_target_spares/abstract/isar_target_typ.lib", fast = "build/isar_target_spares/abstract/isar_target_fast.lib" }

[decks]
extra_rules = false

# FROZEN
# The spares join the clock tree as new sinks, so the tree is not kept.
[frozen]
start = "build/isar_echo_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# GOALS
# Bounds for the plan's 34 clusters, derived in runs/spares_1.2.rst: 37
# cells a cluster at most, and 25 nets a cluster (first trial: 575 for 31 clusters).
[[goal]]
figure = "cells_added"
max = 1258

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 850
