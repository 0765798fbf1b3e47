# the L in microns: its bounding box and the inner corner of the notch
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# The database returns the polygon's points as a vector object of its own,
# which some builds hand to Tcl as a list of coordinate pairs instead.
set points [[$block getDieAreaPolygon] getPoints]
if {[llength $points] == 1 && ![catch {$points size} count]} {
  set pairs {}
  for {set index 0} {$index < $count} {incr index} {
    set point [$points get $index]
    lappend pairs [list [$point getX] [$point getY]]
  }
  set points $pairs
}

set notch_x $die_width
set notch_y $die_height
foreach point $points {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [expr {$x / double($dbu)}]
    set notch_y [expr {$y / double($dbu)}]
  }
}
if {$notch_x == $die_width} { error "the die outline has no inner corner" }
