# PARTITION ANTENNAS
# The partitions' abstract carries no antenna values, so a net that crosses a
# partition's edge can break the antenna rule in the GDS while the router's
# check passes. A diode stands beside each partition input and beside each
# gate that a partition drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode_master == "NULL" } {
  error "no sg13g2_antennanp in the libraries"
}
set dbu [$block getDbUnitsPerMicron]
set clearance [expr { round(14.0 * $dbu) }] ;# below the partitions' keep-out

proc add_diode { block master net x y } {
  set name "partition_antenna_[llength $::partition_diodes]"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend ::partition_diodes $diode
}

set ::partition_diodes {}
set guarded_inputs 0
set guarded_gates 0
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "isar_target" } {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      add_diode $block $diode_master $net $x [expr { [$pin yMin] - $clearance }]
      incr guarded_inputs
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if { $gate == $partition || ![$load isInputSignal] || [[$gate getMaster] isBlock] } {
          continue
        }
        lassign [$gate getLocation] x y
        add_diode $block $diode_master $net $x $y
        incr guarded_gates
      }
    }
  }
}
puts "Partition antennas: $guarded_inputs beside partition inputs, $guarded_gates beside gates they drive"

global_connect
detailed_placement
foreach diode $::partition_diodes {
  set_dont_touch [get_cells [$diode getName]]
}
check_placement -verbose

source $::env(FASTROUTE_TCL)
