# Reads the placed DEF with the kit's and the project's LEFs, and draws it.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram7_256x34 fakeregfile_128x64} {
  read_lef $platform/$name.lef
}
read_lef $::env(MONITOR_LEF)
read_def $::env(DEF_FILE)

# Supply wiring would cover the cells.
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
