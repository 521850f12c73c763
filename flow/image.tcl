# ----------------------------------------------------------------------------
# image.tcl : layout picture from a stage's DEF
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(IMAGE_DEF)

# Cells, macros and pins; supply straps faint so the logic shows through
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M4 M5 M6} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
