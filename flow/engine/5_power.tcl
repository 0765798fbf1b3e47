source $::env(FLOW_DIR)/common/open.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 along the rows, M5 straps up and M6 straps across every
# 5.4 um (ten row pairs), which the top meets with M7; the M6 straps are the
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAMs' supply pins run across them on M4 and take the M5 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# the rails that end at the notch's two corners on its vertical edge are cut
# back by two sites, because the router marks their ends against the outline.
source $::env(FLOW_DIR)/common/outline.tcl
set edge [expr {round($notch_x * $dbu)}]
set corners [list [expr {round($notch_y * $dbu)}] [expr {round($die_height * $dbu)}]]
set cut [expr {round(0.108 * $dbu)}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} continue
      if {abs([$box xMax] - $edge) > 50 || [$box yCenter] ni $corners} continue
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - $cut}] $y2 FOLLOWPIN
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/common/save.tcl
