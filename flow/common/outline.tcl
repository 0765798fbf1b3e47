# the L in microns: its bounding box and the inner corner of the notch
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch_x $die_width
set notch_y $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [expr {$x / double($dbu)}]
    set notch_y [expr {$y / double($dbu)}]
  }
}
