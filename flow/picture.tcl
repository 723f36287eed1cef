# Placed layout picture for the documents

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$macro.lef }
read_def $::env(PICTURE_DEF)

# Cells and macros only: the supply grid would cover them
save_image -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
