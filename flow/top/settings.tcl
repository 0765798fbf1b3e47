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

# A shape of an instance's master in die coordinates. The corners are
# transformed one at a time, because OpenROAD takes a point there but no
# rectangle from Tcl.
proc placed_rect {inst shape} {
  set transform [$inst getTransform]
  set low [odb::new_Point [$shape xMin] [$shape yMin]]
  set high [odb::new_Point [$shape xMax] [$shape yMax]]
  $transform apply $low
  $transform apply $high
  odb::new_Rect [expr {min([$low x], [$high x])}] [expr {min([$low y], [$high y])}] \
    [expr {max([$low x], [$high x])}] [expr {max([$low y], [$high y])}]
}

# engines by index, from their instance names
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxe_engine"} continue
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} { error "no engine index in [$inst getName]" }
  dict set engines $index $inst
}
