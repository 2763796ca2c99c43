read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# placed cells and pins, without the supply grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/$::env(STAGE).png
