# PARTITION ROW
# Four partition dies stand in one row along the north edge of the core,
# with equal channels between them.
namespace eval geometry {
  variable partition_master isar_target
  variable channel_limit 40.0
}

proc geometry::partition_row {} {
  variable partition_master
  variable channel_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $partition_master]
  if { $master == "NULL" } {
    error "no view of $partition_master is loaded"
  }
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  set west [expr { double([$core xMin]) / $dbu }]
  set span [expr { double([$core dx]) / $dbu }]
  set channel [expr { ($span - 4 * $width) / 3 }]
  if { $channel < 0 || $channel > $channel_limit } {
    error [format "channel of %.2f um between partitions is outside 0 to %.1f um" \
      $channel $channel_limit]
  }
  set y [expr { double([$core yMax]) / $dbu - $height }]
  set slots {}
  for { set i 0 } { $i < 4 } { incr i } {
    lappend slots [list [expr { $west + $i * ($width + $channel) }] $y]
  }
  return [dict create width $width height $height channel $channel slots $slots]
}
