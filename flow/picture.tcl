set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set options {{Nets/Power false} {Nets/Ground false}}
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach control $::env(PICTURE_HIDE) {
    lappend options [list $control false]
  }
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$arguments $::env(PICTURE_PNG)
