# ----------------------------------------------------------------------------
# image.tcl : layout picture from a stage's DEF
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, with the supply straps and signal wires hidden
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $::env(IMAGE_FILE)
