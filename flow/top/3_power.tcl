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
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}

# via spacing on V8 needs cuts 0.114 um apart, and on V6 0.078 um apart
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
      dict lappend straps $net [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box getDX] / double($dbu)}]]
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
