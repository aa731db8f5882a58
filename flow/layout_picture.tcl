# Picture of the routed block, in OpenROAD from the final DEF
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef] {
  read_lef $lef_dir/$lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the signal wires, so they are left out.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
