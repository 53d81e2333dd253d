# Release 1.2: spare cells in the partition's routed 1.0 layout, judged with
# the checks and locked limits of isar_target and compared with that layout.
include = "signoff/isar_target.common.toml"
name = "isar_target-spares"

[files]
synth = "build/synth/isar_target/synth.v"
def = "build/isar_target_spares/final.def"
gds = "build/isar_target_spares/final.gds"

[decks]
extra_rules = false

# FROZEN
# The spares join the clock tree as new sinks, so the tree is not kept.
[frozen]
start = "build/isar_target/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# GOALS
# Bounds for the plan's 18 clusters, derived in runs/spares_1.2.rst: 37
# cells a cluster at most, and 25 nets a cluster (first trial: 319 for 16 clusters).
[[goal]]
figure = "cells_added"
max = 666

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450
