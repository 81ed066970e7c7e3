# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef views/droop_temp_sensor.lef
read_def $::env(PICTURE_DEF)

# Draw cells and macros over the grid's upper layers
gui::set_display_controls "Layers/*" visible false
foreach layer [split [string trim $::env(PICTURE_LAYERS)]] {
  if {$layer eq ""} continue
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
if {[info exists ::env(PICTURE_HEATMAP)]} {
  gui::set_heatmap $::env(PICTURE_HEATMAP) rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
set resolution $::env(PICTURE_RESOLUTION)
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
  set resolution 0.02
}
save_image -area $area -resolution $resolution [file normalize $::env(PICTURE_PNG)]
