set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(ENGINE_LEF)
read_def $::env(PICTURE_DEF)

# The routed top shows its signal and clock wires over the cells, without
# the mesh on M8 and M9. The placed one shows cells and outlines alone,
# since the rails and the mesh would hide them.
if {[info exists ::env(PICTURE_WIRES)]} {
  save_image -width 1200 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $::env(PICTURE)
} else {
  set hidden {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend hidden -display_option [list Layers/$layer false]
  }
  save_image -resolution 0.25 {*}$hidden $::env(PICTURE)
}
