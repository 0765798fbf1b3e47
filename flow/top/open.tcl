set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

if {$::env(STAGE_IN) eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $::env(ENGINE_LEF)
}

# slow corner, cells first since they set the units
foreach vt {LVT SLVT} {
  foreach name {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt]
  }
}
if {$::env(ENGINE_LIB) ne ""} {
  read_liberty $::env(ENGINE_LIB)
}

if {$::env(STAGE_IN) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} else {
  read_db $::env(STAGE_IN)
}

# scan_en stays held at 0 as the functional constraints set it, so that the
# shift paths are not timed at the core period
read_sdc $::env(SDC)

source $::env(FLOW_DIR)/top/settings.tcl
set engine_count [dict size $engines]
