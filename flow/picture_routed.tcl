set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Signal wiring on M1 to M7 over the cells. The supply mesh and its vias are left
# out, because M8 and M9 would hide everything below them.
set hidden {}
foreach layer {M8 M9 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 800 {*}$hidden -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} $::env(PNG)
