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
