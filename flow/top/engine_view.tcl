# The top's view of the engine abstract. Placers and the placement check here
# take the whole bounding box of a CLASS BLOCK macro as occupied, notch
# included, and honour no OVERLAP outline. A CLASS RING macro may hold other
# cells inside its box, so the view declares the engine as one, and its
# obstructions are rewritten to cover the L on M1 to M6 and nothing above,
# which leaves the notch and M7 to M9 to the top. The engine's own wires
# near its edges (engine_edge_shapes.py, from its GDS) are obstructed on top
# of that, since the strips left open for the pins would hide them, and so
# are the parts of its shapes that lie outside the L, on M1 to M6 and the
# vias between them.
lassign $argv lef_file outline_def view_file edge_file

# the L from the outline in the engine's DEF
set channel [open $outline_def]
set def [read $channel]
close $channel
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $def -> dbu]} { error "$outline_def: no UNITS line" }
if {![regexp {DIEAREA\s+([^;]*);} $def -> points]} { error "$outline_def: no DIEAREA" }
set xs {}
set ys {}
foreach {x y} [regexp -all -inline {\-?\d+} $points] {
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
if {[llength $xs] != 6} { error "$outline_def: the outline has [llength $xs] corners, an L has 6" }
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set notch_x ""
foreach x $xs y $ys {
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} { error "$outline_def: the outline has no inner corner" }

set channel [open $lef_file]
set lef [read $channel]
close $channel
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $lef -> size_x size_y]} { error "$lef_file: no SIZE" }
if {abs($size_x - $width) > 0.001 || abs($size_y - $height) > 0.001} {
  error "$lef_file is $size_x by $size_y um, its outline $width by $height um"
}

# pin shapes by layer, signal pins only
set pins {}
set pin ""
set use SIGNAL
set layer ""
foreach line [split $lef \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set use SIGNAL }
  if {$pin eq ""} continue
  regexp {^\s*USE\s+(\w+)} $line -> use
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$use eq "SIGNAL" && [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]} {
    lappend pins $layer [list $x1 $y1 $x2 $y2]
  }
  if {[string trim $line] eq "END $pin"} { set pin "" }
}

# Pins stand just inside the L, so a strip along each edge that carries
# pins is left open on their layer, from the edge to 0.05 um past the
# deepest pin and 0.1 um past the first and last. The top's wires reach the
# pins through it.
set edges [list \
  [list x 0 0 $height] [list x $notch_x $notch_y $height] [list x $width 0 $notch_y] \
  [list y 0 0 $width] [list y $notch_y $notch_x $width] [list y $height 0 $notch_x]]
set strips {}
foreach {layer box} $pins {
  lassign $box x1 y1 x2 y2
  set best ""
  foreach edge $edges {
    lassign $edge axis at from to
    if {$axis eq "x"} {
      set distance [expr {min(abs($x1 - $at), abs($x2 - $at))}]
      set along [list $y1 $y2]
      set depth [expr {max(abs($x1 - $at), abs($x2 - $at))}]
    } else {
      set distance [expr {min(abs($y1 - $at), abs($y2 - $at))}]
      set along [list $x1 $x2]
      set depth [expr {max(abs($y1 - $at), abs($y2 - $at))}]
    }
    if {[lindex $along 0] < $from || [lindex $along 1] > $to} continue
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $edge $along $depth] }
  }
  if {$best eq "" || [lindex $best 0] > 1.0} { error "pin on $layer at $box stands on no edge of the L" }
  lassign $best distance edge along depth
  set key [list $layer $edge]
  if {[dict exists $strips $key]} {
    lassign [dict get $strips $key] low high deepest
    dict set strips $key [list [expr {min($low, [lindex $along 0])}] [expr {max($high, [lindex $along 1])}] [expr {max($deepest, $depth)}]]
  } else {
    dict set strips $key [list {*}$along $depth]
  }
}

# a box less another, as up to four boxes
proc subtract {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} { return [list $box] }
  set pieces {}
  if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
  if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
  set low [expr {max($y1, $cy1)}]
  set high [expr {min($y2, $cy2)}]
  if {$cx1 > $x1} { lappend pieces [list $x1 $low $cx1 $high] }
  if {$cx2 < $x2} { lappend pieces [list $cx2 $low $x2 $high] }
  return $pieces
}

set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  set boxes [list [list 0 0 $width $notch_y] [list 0 0 $notch_x $height]]
  dict for {key strip} $strips {
    lassign $key strip_layer edge
    if {$strip_layer ne $layer} continue
    lassign $edge axis at
    lassign $strip low high depth
    set low [expr {$low - 0.1}]
    set high [expr {$high + 0.1}]
    set depth [expr {$depth + 0.05}]
    if {$axis eq "x"} {
      set cut [list [expr {$at - $depth}] $low [expr {$at + $depth}] $high]
    } else {
      set cut [list $low [expr {$at - $depth}] $high [expr {$at + $depth}]]
    }
    set remaining {}
    foreach box $boxes { lappend remaining {*}[subtract $box $cut] }
    set boxes $remaining
  }
  dict set obstructions $layer $boxes
}

# the engine's wires near its edges, none of them on a pin, and its shapes
# outside the L; an empty list where the view is written from the estimate,
# which has no wires
set edge_count 0
if {$edge_file ne ""} {
  set channel [open $edge_file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(M[1-6]|V[1-5]) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)$} $line -> layer x1 y1 x2 y2]} {
      error "$edge_file: cannot read '$line'"
    }
    dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
    incr edge_count
  }
  close $channel
}

# everything but the class and the obstructions as written
set out [open $view_file w]
set skip 0
foreach line [split $lef \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set skip 1
    continue
  }
  if {$skip} {
    if {[regexp {^\s*END\s*$} $line]} { set skip 0 }
    continue
  }
  if {[regexp {^\s*END\s+rxe_engine\s*$} $line]} {
    puts $out "  OBS"
    dict for {layer boxes} $obstructions {
      puts $out "    LAYER $layer ;"
      foreach box $boxes { puts $out [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$box] }
    }
    puts $out "  END"
  }
  if {[regexp {^(\s*)CLASS\s+BLOCK} $line -> indent]} {
    set line "${indent}CLASS RING ;"
  }
  puts $out $line
}
close $out
puts [format "engine view %.3f x %.3f um, notch corner at %.3f %.3f um, %d pin strips, %d edge wires" $width $height $notch_x $notch_y [dict size $strips] $edge_count]
