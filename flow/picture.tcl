set platform $::env(FLOW_HOME)/platforms/asap7
set final $::env(FLOW_RESULTS)/final

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $final/dslash_tile.def

# view
# the supply mesh would cover the whole die at this size, so only signal wires, cells and macros are drawn
save_image -width 520 -display_option {Nets/Power false} -display_option {Nets/Ground false} $final/dslash_tile.png
