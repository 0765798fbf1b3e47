set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

if {$::env(STAGE_IN) eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
}

# slow corner, cells first since they set the units
foreach vt {LVT SLVT} {
  foreach name {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

if {$::env(STAGE_IN) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} else {
  read_db $::env(STAGE_IN)
}

read_sdc $::env(SDC)

# scan_en stays free in layout, so that shift paths are timed and the enable
# gets a buffer tree; the sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF*_SL SDF*_SL DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}

set block [ord::get_db_block]
