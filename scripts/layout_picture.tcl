# ==============================================================================
# layout_picture.tcl    PNG of a placed or routed DEF
# ==============================================================================
# PICTURE_DEF in, PICTURE_PNG out, 600 pixels on the longer side.

set def    $::env(PICTURE_DEF)
set png    $::env(PICTURE_PNG)
set pixels 600

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $def

set die    [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set side   [expr {max([$die dx], [$die dy]) / double($micron)}]

# Cells and pins only: the rails would hide the placement
save_image -resolution [expr {$side / $pixels}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
