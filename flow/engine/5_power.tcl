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

# OpenROAD's grid generator (26Q2) places every via on a rail whose lower
# half lies below the origin 1 nm off the rail's centre line and then
# removes it (PDN-0195), which leaves the VSS rail along the south edge
# unconnected. Where that rail has no via, the vias and fill of the next
# rail of the net, a row pair up, are copied down to it.
set row_pair [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set rails {}
    set connected 0
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia] && $y == 0} { set connected 1 }
      if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [$box yMin] < 0} {
        lappend rails [list [$box xMin] [$box xMax]]
      }
    }
    if {$connected || [llength $rails] == 0} continue
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} continue
      if {([$box yMin] + [$box yMax]) / 2 != $row_pair} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach rail $rails {
        lassign $rail x1 x2
        if {$x < $x1 || $x > $x2} continue
        if {[$box isVia]} {
          odb::dbSBox_create $swire [$box getBlockVia] $x 0 [$box getWireShapeType]
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $row_pair}] \
            [$box xMax] [expr {[$box yMax] - $row_pair}] DRCFILL
        }
        break
      }
    }
  }
}

# The M2 rails that end at the notch's two corners on its vertical edge, and
# the M1 to M2 via arrays along them, stop two sites short, because the
# router marks their ends against the corner of the outline. The M1 rails
# there stop 25 nm short, beyond their own keep-out, so that they still
# reach the end caps.
source $::env(FLOW_DIR)/common/outline.tcl
set edge [expr {round($notch_x * $dbu)}]
set corners [list [expr {round($notch_y * $dbu)}] [expr {round($die_height * $dbu)}]]
set cut [expr {round(0.108 * $dbu)}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] ne "FOLLOWPIN"} continue
      if {abs([$box xMax] - $edge) > 50 || ([$box yMin] + [$box yMax]) / 2 ni $corners} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set params [$via getViaParams]
        set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
        set dropped [expr {($cut + $pitch - 1) / $pitch}]
        set shorter [$block findVia "[$via getName]_notch"]
        if {$shorter eq "NULL"} {
          $params setNumCutCols [expr {[$params getNumCutCols] - $dropped}]
          set shorter [odb::dbVia_create $block "[$via getName]_notch"]
          $shorter setViaGenerateRule [$via getViaGenerateRule]
          $shorter setViaParams $params
        }
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $shorter [expr {($x1 + $x2 - $dropped * $pitch) / 2}] [expr {($y1 + $y2) / 2}] FOLLOWPIN
      } else {
        set layer [$box getTechLayer]
        set end [expr {[$layer getName] eq "M1" ? $edge - round(0.025 * $dbu) : $x2 - $cut}]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x1 $y1 $end $y2 FOLLOWPIN
      }
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/common/save.tcl
