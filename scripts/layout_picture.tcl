# Layout picture
# Environment: PICTURE_DEF (the layout), PICTURE_PNG (the picture), PLATFORM_DIR

set platform $::env(PLATFORM_DIR)

# Read the technology, the cells and the macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins, and leave out the grid
puts "picture: writing $::env(PICTURE_PNG)"
save_image -width 640 \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    $::env(PICTURE_PNG)
