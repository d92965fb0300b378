set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach master {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)

# The supply straps hide the cells, so they are left out of the picture.
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
