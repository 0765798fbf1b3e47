source $::env(FLOW_DIR)/top/open.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry only power. M7 straps reach down to the rails of the top's
# rows and to the engines' M6 straps; over an engine they leave 18 of every
# 20 M7 tracks to the spine's wires.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}

# via spacing on V6 needs cuts 0.078 um apart, and on V8 0.114 um apart
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# The grid generator joins only block macros, so the engine's view is a
# block while the grid is built, and a ring again before the database is
# written.
set engine_master [[ord::get_db] findMaster rxe_engine]
$engine_master setType BLOCK
define_pdn_grid -name engine -voltage_domains CORE -macro -cells rxe_engine
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen
$engine_master setType RING

# The global router counts each pin in the gcell that holds it, and along an
# engine's horizontal notch edge that gcell can lie all but wholly inside
# the engine, with M7 as its only way out. Where an M7 strap or its vias to
# M8 stand over those M5 pins the pin has no exit, which the router reported
# as overflow on 33 gcell edges along the bottom row's notches. The M7
# straps are therefore cut 0.6 um to each side of the pins, and each piece
# stays joined to M8 beyond the cut.
set margin [expr {round(0.6 * $dbu)}]
set cuts {}
foreach engine [dict values $engines] {
  set strip ""
  foreach mterm [[$engine getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M5"} continue
        set box [placed_rect $engine $shape]
        if {$strip eq ""} {
          set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lassign $strip x1 y1 x2 y2
          set strip [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        }
      }
    }
  }
  if {$strip eq ""} { error "[$engine getName] has no pins on M5" }
  lassign $strip x1 y1 x2 y2
  lappend cuts [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
proc overlaps {box cut} {
  lassign $cut x1 y1 x2 y2
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}
set straps_cut 0
set vias_removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set crossed [lmap cut $cuts { if {![overlaps $box $cut]} continue; set cut }]
      if {![llength $crossed]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {"M7" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
          odb::dbSBox_destroy $box
          incr vias_removed
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M7"} continue
      set shape [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      odb::dbSBox_destroy $box
      foreach cut [lsort -integer -index 1 $crossed] {
        lassign $cut x1 y1 x2 y2
        if {$bottom < $y1} { odb::dbSBox_create $swire $layer $left $bottom $right $y1 $shape }
        set bottom [expr {max($bottom, $y2)}]
        incr straps_cut
      }
      if {$bottom < $top} { odb::dbSBox_create $swire $layer $left $bottom $right $top $shape }
    }
  }
}
puts "M7 straps cut over the notch edges' M5 pins: $straps_cut, vias taken out: $vias_removed"

check_power_grid -net VDD
check_power_grid -net VSS

# Feed points for the drop analysis: each rail's bumps stand on a 50 um grid,
# VSS 25 um off VDD in both directions, and a bump feeds the M9 straps of its
# rail under its 16 um pad at three points along each.
set die [$block getDieArea]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}] [expr {[$box getDX] / double($dbu)}]]
    }
  }
}
set sources [open $::env(STAGE_OUT).sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} first {25.0 50.0} {
  set points {}
  for {set y $first} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + 50.0}]} {
    for {set x $first} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + 50.0}]} {
      foreach strap [lsort -unique [dict get $straps $net]] {
        lassign $strap centre strap_width
        if {abs($centre - $x) > 8.0 - $strap_width / 2} continue
        foreach along {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $along}]]
        }
      }
    }
  }
  if {![llength $points]} { error "no $net strap lies under a bump" }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [llength $points] feed points"
}
close $sources

source $::env(FLOW_DIR)/common/save.tcl
