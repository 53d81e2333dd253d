# Release 1.3: the metal-only change of the top (LATE_COUNT holds at
# 0xFFFF), judged with the checks and locked limits of isar_echo against the
# synthesized 1.3 RTL and compared with the routed 1.2 top.
include = "signoff/isar_echo.common.toml"
name = "isar_echo-metal"
design = "designs/isar_echo_metal.json"

[files]
synth = "build/synth/isar_echo_metal/synth.v"
def = "build/isar_echo_metal/final.def"
gds = "build/isar_echo_metal/final.gds"

# The partition as placed four times: its 1.2 views
[[macro]]
name = "isar_target"
lef = "build/isar_target_spares/abstract/isar_target.lef"
gds = "build/isar_target_spares/final.gds"
lib = { slow = "build/isar_target_spares/abstract/isar_target_slow.lib", typical = "build/isar_target_spares/abstract/isar_target_typ.lib", fast = "build/isar_target_spares/abstract/isar_target_fast.lib" }

[decks]
extra_rules = false

# FROZEN
# Only wires change. The change's nets are routed whole again, and the
# count nets ran up to Metal5 in 1.2, so the layers kept are those above it
# (doc/change_1.3.rst, Masks).
[frozen]
start = "build/isar_echo_spares/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# GOALS
# No cell added, removed, moved or resized; rerouted nets a quarter over the
# first trial's 32 (runs/metal_1.3.rst).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
