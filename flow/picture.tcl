# LAYOUT PICTURE
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Macros over the density of the standard cells, which are too small to draw one by
# one at this size; the supply mesh and the wiring would hide the floorplan.
save_image -width 900 \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE)
