# SUPPLY NETS
# The SRAM array supply VDDARRAY! is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps run east and west across the whole die and are fed at both
# ends. TopMetal1 straps feed the rails of the strip and stop at the
# partitions, whose own TopMetal1 straps take their place there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
define_pdn_grid -name partitions -macro -cells isar_target -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 stripes at a pitch of 20 um cross the upright Metal4 supply pins of
# every placement of the window and delay memories.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
