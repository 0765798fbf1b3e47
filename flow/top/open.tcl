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

# M8 and M9 carry the power mesh and have no resistance in the platform's values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF*_SL SDF*_SL DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# signals up to M7, which runs over the engines since they stop at M6; the
# floorplan sets the layers once it has made the tracks
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[llength [$block getTrackGrids]]} { routing_layers }

# engines by index, from their instance names
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxe_engine"} continue
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} { error "no engine index in [$inst getName]" }
  dict set engines $index $inst
}
set engine_count [dict size $engines]
