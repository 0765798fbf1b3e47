set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ENGINE_DIR)/10_detail_place.def
set out $::env(ENGINE_DIR)
set no_grid {-display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}}

save_image -width 800 {*}$no_grid $out/placed.png
save_image -width 800 {*}$no_grid -display_option {"Heat Maps/Placement Density" true} $out/density.png

# the first drawing only fills the congestion map, so it is drawn twice
set congestion [list {*}$no_grid -display_option {"Heat Maps/Estimated Congestion (RUDY)" true}]
save_image -width 800 {*}$congestion $out/congestion.png
save_image -width 800 {*}$congestion $out/congestion.png
