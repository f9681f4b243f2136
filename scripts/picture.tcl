# renders a placed or routed DEF as a PNG, for the documents
# env: PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS (extra LEFs: partitions)
set platform $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/$macro.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}

read_def $::env(PICTURE_DEF)

save_image -resolution 0.5 $::env(PICTURE_PNG)
