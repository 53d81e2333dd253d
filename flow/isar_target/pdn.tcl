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
# TopMetal1 straps run north and south over the whole core and carry the
# block's supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 13.6

# EDGE STRAPS
# The regular straps can leave VDD and VSS tens of um short of the core's
# west and east edges, where the rails are fed from one side only. One more
# strap of each stands at those edges, the VSS one 10.56 um inside the east
# edge whatever the core's width.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 1.0 \
  -number_of_straps 1 -nets VDD
set core [[ord::get_db_block] getCoreArea]
set core_width [expr { double([$core dx]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset [expr { $core_width - 10.56 }] \
  -number_of_straps 1 -nets VSS
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 stripes run east and west over each macro and cross its upright
# Metal4 supply pins, both halves of the VDD pin column included. The rails'
# grid cannot carry them, because its checker takes Metal5 stripes parallel to
# the Metal1 rails for the rails' next level and rejects the core.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
