set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# The routed slice with its M3 to M6 wires over the cells and macros.  The
# rails, the fill and the M6 blockages of the reserved tracks would cover
# everything, so they are left out.
set hidden {}
foreach layer {M1 V1 M2 V2 M7 V7 M8 V8 M9 V9 Pad} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option [list "Instances/Physical/Fill cell" false]
lappend hidden -display_option {Blockages/Routing false}
save_image -resolution 0.25 {*}$hidden $::env(IMAGE_PNG)
