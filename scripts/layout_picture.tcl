# Usage: openroad -no_splash -exit scripts/layout_picture.tcl with PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH set
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The picture shows cells, macros and signal wires. The supply straps would cover everything, so they are dropped
# from this session's copy of the layout before it is drawn.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
