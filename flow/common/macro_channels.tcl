# OPEN CHANNELS
# The macro placer fills the channels between macros with soft blockages.
# The channels here are planned for the logic at the macros' pins, so they
# are opened again. The hard keep-outs round each macro stay.
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "Dropped $dropped soft blockages of the macro placer"
