source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/outline.tcl

# SRAMs by kind, banks in the order of their names
set large {}
set small {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend large [$inst getName] }
    fakeram_256x64 { lappend small [$inst getName] }
  }
}
set large [lsort -dictionary $large]
set small [lsort -dictionary $small]
set banks [llength $large]
if {$banks < 2 || $banks % 2 || [llength $small] != $banks} {
  error "expected pairs of banks, found [llength $large] large and [llength $small] small SRAMs"
}
set master [[$block findInst [lindex $large 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set large_height [expr {[$master getHeight] / double($dbu)}]
set small_height [expr {[[[$block findInst [lindex $small 0]] getMaster] getHeight] / double($dbu)}]

# columns stand in facing pairs along the south edge, pins into a shared
# channel that opens north toward the compare region. From west to east: the
# large SRAMs of banks 0 and 1, the small SRAMs of all banks stacked, the
# large SRAMs of banks 2 and 3. Left columns are mirrored (MY) so that their
# pin edge faces east.
set groups {}
for {set bank 0} {$bank < $banks} {incr bank 2} {
  lappend groups [list [list [lindex $large $bank]] [list [lindex $large $bank+1]]]
}
set left_small {}
set right_small {}
for {set bank 0} {$bank < $banks} {incr bank 2} {
  lappend left_small [lindex $small $bank]
  lappend right_small [lindex $small $bank+1]
}
set groups [linsert $groups 1 [list $left_small $right_small]]

# a channel holds the capture and write registers of its SRAMs and five hold
# buffers on each SRAM input, at 60% density, and its rows must be 14 um
# wide or more to get taps. Channels take the width east of a 15 um strip,
# less what snapping to the grid may cost, up to 24 um each; the rest widens
# the strip.
set halo 1.0
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
set flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($dbu * $dbu)}]
set least_channel [expr {14.0 + 2 * $halo}]
foreach group $groups {
  set inputs 0
  set outputs 0
  foreach name [concat {*}$group] {
    foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} continue
      if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
  }
  set area [expr {5 * $inputs * $buffer_area + ($inputs + $outputs) * $flop_area}]
  set least_channel [expr {max($least_channel, $area / (0.6 * $large_height) + 2 * $halo)}]
}
set pitch 0.432
set group_count [llength $groups]
set channel [expr {min(24.0, ($die_width - 15.0) / $group_count - 2 * $macro_width - 2 * $pitch)}]
set channel [expr {floor($channel / $pitch) * $pitch}]
puts [format "channel %.3f um, least %.3f um" $channel $least_channel]
if {$channel < $least_channel} {
  error "the outline leaves [format %.3f $channel] um for each SRAM channel, under the [format %.3f $least_channel] um needed"
}
if {$notch_y - $large_height < 12.0} {
  error "the band between the SRAMs and the notch is under 12 um"
}

# x on a grid of whole sites and M5 tracks, y on M4 tracks. Stacked SRAMs
# stand ten M4 tracks apart, because the upper one's rd_out[0] lies 48 nm
# above its edge and the router can't reach it beside the lower one's
# obstruction.
set stack_gap 0.48
set right_edge $die_width
foreach group [lreverse $groups] {
  lassign $group left right
  set right_x [expr {floor(($right_edge - $macro_width) / $pitch) * $pitch}]
  set left_x [expr {floor(($right_x - $channel - $macro_width) / $pitch) * $pitch}]
  foreach column [list $left $right] x [list $left_x $right_x] orientation {MY R0} {
    set y 0.0
    foreach name $column {
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
      set inst [$block findInst $name]
      $inst setPlacementStatus FIRM
      set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $stack_gap}]
      puts [format "%-40s %s %9.3f %9.3f" $name $orientation $x [expr {[[$inst getBBox] yMin] / double($dbu)}]]
    }
  }
  set right_edge $left_x
}
puts [format "west strip %.3f um" $right_edge]
if {$right_edge < 15.0} { error "the strip west of the SRAMs is under 15 um" }

source $::env(FLOW_DIR)/common/save.tcl
