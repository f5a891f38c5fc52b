# Placement picture
#
# Usage: QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
# with PICTURE_DEF and PICTURE_PNG set, and PICTURE_WIDTH in pixels if not 900.

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }

read_lef $kit/tech.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the supply wires
set width 900
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
