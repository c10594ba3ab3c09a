# ====================================================================
# picture.tcl
# Layout picture of a DEF, for the README and run records
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Placement view, without the power grid and nets
set options {}
foreach {control value} {
    "Nets/*"              false
    "Instances/Physical/*" false
    "Misc/Instances/*"     true
    "Layers/M8"           false
    "Layers/M9"           false
    "Layers/V7"           false
    "Layers/V8"           false
    "Layers/M5"           false
    "Layers/M6"           false
    "Layers/M7"           false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
