foreach name {RENDER_LEFS RENDER_DEF RENDER_PNG} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "$name is not set"
  }
}

foreach lef $::env(RENDER_LEFS) {
  read_lef $lef
}
read_def $::env(RENDER_DEF)

# The picture is about 2000 pixels across, whatever the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set width_um [expr { double([$die dx]) / [$block getDbUnitsPerMicron] }]
set resolution [expr { $width_um / 2000.0 }]

# CELLS, MACROS, PINS AND BLOCKAGES
# Supply straps and filler cells are left out, so that the logic shows.
proc render { resolution path } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # Cells named by RENDER_HIGHLIGHT, the spare cells for one, show in colour
  if { [info exists ::env(RENDER_HIGHLIGHT)] && $::env(RENDER_HIGHLIGHT) ne "" } {
    select -type Inst -name $::env(RENDER_HIGHLIGHT) -highlight 1
  }
  save_image -resolution $resolution $path
}

gui::show [list render $resolution $::env(RENDER_PNG)] false
