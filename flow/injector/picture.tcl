# ==============================================================================
# picture.tcl    Layout picture of the placed top level
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(INJECTOR_LANE_LEF)
read_def $::env(PICTURE_DEF)

# Cells, blocks and signal wires, without the supply grid and routing obstructions
set hidden {Nets/Power Nets/Ground Blockages/Routing Layers/M5 Layers/M6 Layers/M7 Layers/V5 Layers/V6}
set options {}
foreach name $hidden {
    lappend options -display_option [list $name false]
}
save_image -resolution 0.15 {*}$options $::env(PICTURE_PNG)
