# Picture of the change

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeram_256x64.lef
read_def $::env(ECO_PICTURE_DEF)

# Show the cells alone, so that the marked nets stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Mark the changed nets and the used spares
set listing [open $::env(ECO_PICTURE_NETS)]
foreach name [split [string trim [read $listing]] \n] {
  select -type Net -name $name -highlight 1
}
close $listing
select -type Inst -name "spare_ao_1_6_*" -highlight 2
select -type Inst -name "spare_ao_0_3_*" -highlight 2
gui::clear_selections

# Save the south-east part of the die, where both groups stand
save_image -area {84 0 208.656 72} -resolution [expr {124.656 / 800}] $::env(ECO_PICTURE_PNG)
puts "eco: picture in $::env(ECO_PICTURE_PNG)"
exit
