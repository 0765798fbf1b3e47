set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ENGINE_DIR)/15_final.def

save_image -width 1000 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $::env(ENGINE_DIR)/routed.png
