# Release 1.1: the functional ECO of the top (LATE_COUNT at 0x05), judged
# with the checks and locked limits of isar_echo and compared with the 1.0
# layout that it starts from.
include = "signoff/isar_echo.common.toml"
name = "isar_echo-eco"
design = "designs/isar_echo_eco.json"

[files]
synth = "build/synth/isar_echo_eco/synth.v"
def = "build/isar_echo_eco/final.def"
gds = "build/isar_echo_eco/final.gds"

# The partition as placed four times: its 1.0 views
[[macro]]
name = "isar_target"
lef = "build/isar_target/abstract/isar_target.lef"
gds = "build/isar_target/final.gds"
lib = { slow = "build/isar_target/abstract/isar_target_slow.lib", typical = "build/isar_target/abstract/isar_target_typ.lib", fast = "build/isar_target/abstract/isar_target_fast.lib" }

[decks]
extra_rules = false

# FROZEN
# The ECO removes the start gates that fed only the old cones of the changed
# registers. The list is the sweep's own (build/isar_echo_eco/reports/
# removed_cells.txt), and make eco-check fails when the two differ.
[frozen]
start = "build/isar_echo/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_22068_",
  "_22070_",
  "_22071_",
  "_22072_",
  "_22333_",
  "_22363_",
  "_22383_",
  "_22384_",
  "_22385_",
  "_22387_",
  "_22388_",
  "_22389_",
  "_22392_",
  "_22393_",
  "_22396_",
  "_22397_",
  "_22398_",
  "_22401_",
  "_22403_",
  "_22404_",
  "_22405_",
  "_22406_",
  "_22409_",
  "_22412_",
  "_22413_",
  "_22416_",
  "_22417_",
  "_22418_",
  "_22419_",
  "_22420_",
  "_22422_",
  "_22424_",
  "_22425_",
  "_22426_",
  "_22427_",
  "_22428_",
  "_22429_",
  "_22430_",
  "_22431_",
  "_22438_",
  "_22441_",
  "_22443_",
  "_22444_",
  "_22445_",
  "_22446_",
  "_22447_",
  "_22448_",
  "_22449_",
  "_22451_",
  "_22453_",
  "_22454_",
  "_22455_",
  "_22456_",
  "_22457_",
  "_22458_",
  "_22461_",
  "_22462_",
  "_22464_",
  "_22465_",
  "_22466_",
  "_22467_",
  "_22468_",
  "_22471_",
  "_22472_",
  "_22473_",
  "_22474_",
  "_22475_",
  "_22476_",
  "_22477_",
  "_22478_",
  "_22479_",
  "_22491_",
  "_22492_",
  "_22493_",
  "_22505_",
  "_22506_",
  "_22507_",
  "_22508_",
  "_22521_",
  "_22522_",
  "_22523_",
  "_22524_",
  "_22540_",
  "_22542_",
  "_22543_",
  "_22545_",
  "_22546_",
  "_22558_",
  "_22559_",
  "_22561_",
  "_22562_",
  "_22574_",
  "_22575_",
  "_22577_",
  "_22578_",
  "_22590_",
  "_22591_",
  "_22592_",
  "_22593_",
  "_22606_",
  "_22607_",
  "_22608_",
  "_22609_",
  "_22624_",
  "_22625_",
  "_22626_",
  "_22639_",
  "_22640_",
  "_22642_",
  "_22643_",
  "_22644_",
  "_22658_",
  "_22659_",
  "_22660_",
  "_22673_",
  "_22674_",
  "_22675_",
  "_22676_",
  "_22677_",
  "_22678_",
  "_22679_",
  "_22680_",
  "_22681_",
  "_22695_",
  "_22696_",
  "_22697_",
  "_22698_",
  "_22699_",
  "_22713_",
  "_22714_",
  "_22715_",
  "_22717_",
  "_22718_",
  "_22719_",
  "_22720_",
  "_22736_",
  "_22737_",
  "_22745_",
  "_22746_",
  "_22747_",
  "_22748_",
  "_22754_",
  "_22755_",
  "_22756_",
  "_22757_",
  "_22760_",
  "_22761_",
  "_22762_",
  "_22763_",
  "_22817_",
  "_22818_",
  "_25977_",
  "fanout10870",
  "rebuffer6796",
  "rebuffer6797",
  "rebuffer8229",
  "rebuffer8589",
]
reason = "gates of the 1.0 cones of the changed registers, which feed nothing once the new cones are in, are removed by the ECO's sweep"

# GOALS
# Bounds derived in runs/eco_1.1.rst.
[[goal]]
figure = "cells_added"
max = 1826

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2640
