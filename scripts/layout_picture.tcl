set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The picture shows the macros and the wires on M3 and M4. The rails, the straps and the other layers would cover
# everything at this size.
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
