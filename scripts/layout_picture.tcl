set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply straps that would hide them
set die [ord::get_die_area]
save_image -area $die -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
