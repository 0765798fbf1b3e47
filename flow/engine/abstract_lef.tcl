# the abstract blocks M1 to M6 over the L only, so that the notch stays free
# for the top. The pins on the notch's edges stand off the edge, so each
# keeps a corridor on its layer out to the edge, one spacing wider than the
# pin on both sides.
write_abstract_lef -bloat_occupied_layers $out/abstract_raw.lef
set raw [open $out/abstract_raw.lef]
set text [read $raw]
close $raw

proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }
set spacing [expr {round(0.024 * $dbu)}]
set edge_x [expr {round($notch_x * $dbu)}]
set edge_y [expr {round($notch_y * $dbu)}]
set top [expr {round($die_height * $dbu)}]
set right [expr {round($die_width * $dbu)}]
set corridors {M4 {} M5 {}}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M4" && [$box xMax] < $edge_x && [$box xMax] > $edge_x - 8 * $spacing && [$box yMin] > $edge_y} {
        dict lappend corridors M4 [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}] [$box xMax]]
      }
      if {$layer eq "M5" && [$box yMax] < $edge_y && [$box yMax] > $edge_y - 8 * $spacing && [$box xMin] > $edge_x} {
        dict lappend corridors M5 [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}] [$box yMax]]
      }
    }
  }
}

# a strip along a notch edge, less the corridors that cross it
proc strip {corridors from to} {
  set pieces {}
  set start $from
  foreach corridor [lsort -integer -index 0 $corridors] {
    lassign $corridor low high
    if {$low > $start} { lappend pieces [list $start $low] }
    set start [expr {max($start, $high)}]
  }
  if {$start < $to} { lappend pieces [list $start $to] }
  return $pieces
}

set obs "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
  append obs "    LAYER $layer ;\n"
  set boxes {}
  if {$layer eq "M4"} {
    set inner [tcl::mathfunc::min {*}[lmap c [dict get $corridors M4] { lindex $c 2 }]]
    lappend boxes [list 0 0 $right $edge_y] [list 0 $edge_y $inner $top]
    foreach piece [strip [dict get $corridors M4] $edge_y $top] {
      lappend boxes [list $inner [lindex $piece 0] $edge_x [lindex $piece 1]]
    }
  } elseif {$layer eq "M5"} {
    set inner [tcl::mathfunc::min {*}[lmap c [dict get $corridors M5] { lindex $c 2 }]]
    lappend boxes [list 0 0 $right $inner] [list 0 $edge_y $edge_x $top] [list 0 $inner $edge_x $edge_y]
    foreach piece [strip [dict get $corridors M5] $edge_x $right] {
      lappend boxes [list [lindex $piece 0] $inner [lindex $piece 1] $edge_y]
    }
  } else {
    lappend boxes [list 0 0 $right $edge_y] [list 0 $edge_y $edge_x $top]
  }
  foreach box $boxes {
    append obs "      RECT  [join [lmap v $box { microns $v }]] ;\n"
  }
}
append obs "  END\n"

# the top places engines mirrored in x and y too
regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text

set start [string first "  OBS\n" $text]
set end [string first "  END\n" $text $start]
set lef [open $out/rxe_engine.lef w]
puts -nonewline $lef [string replace $text $start [expr {$end + 5}] $obs]
close $lef
file delete $out/abstract_raw.lef
