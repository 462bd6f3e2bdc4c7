# Layout picture of rid

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeram_256x64.lef
read_def $::env(RID_PICTURE_DEF)

# Colour the units
gui::set_display_controls "Layers/*" visible false
if {[info exists ::env(RID_PICTURE_LAYERS)]} {
  foreach layer $::env(RID_PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
gui::set_display_controls "Instances/Physical/*" visible false
set colour 0
foreach unit {u_ao u_iso} {
  select -type Inst -name "$unit/*" -highlight 0
}
foreach unit {u_corr u_qf u_det u_ingest u_seqgen} {
  incr colour
  select -type Inst -name "u_rim/$unit/*" -highlight $colour
}
gui::clear_selections

# Save the die at 800 pixels across
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
save_image -area [list 0 0 $width [expr {[$die dy] / $dbu}]] -resolution [expr {$width / 800}] \
  $::env(RID_PICTURE_PNG)
puts "rid: picture in $::env(RID_PICTURE_PNG)"
exit
