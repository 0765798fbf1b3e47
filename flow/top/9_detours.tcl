source $::env(FLOW_DIR)/top/corners.tcl
read_constraints
estimate_parasitics -placement
source $::env(FLOW_DIR)/top/detours.tcl
puts "corridors at [lmap band $corridors { format %.1f-%.1f {*}[lmap y $band { expr {$y / double($dbu)} }] }] um"

# Each descriptor bit reaches the facing pins of two engines, one across
# the channel from the other, and the repeaters that serve both met at the
# corner where the channel opens into the pocket: over 500 wires left a few
# square microns there. Each descriptor pin gets a buffer of its own outside
# it. Taken in order along the edge, the buffers stand 1.5 to 9.9 um out in
# eight steps, so that the wires that join the two engines' buffers cross
# the channel's mouth over some 10 um of the pocket rather than in one
# column, which had left 8 gcell edges short of tracks there.
set pin_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set pin_buffers {}
dict for {index engine} $engines {
  set outline [$engine getBBox]
  set centre [expr {([$outline xMin] + [$outline xMax]) / 2}]
  set pins {}
  foreach iterm [$engine getITerms] {
    if {![$iterm isInputSignal] || ![string match desc* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [driver_of $net] eq ""} continue
    lappend pins [list [lindex [place_of $iterm] 1] $iterm]
  }
  set rank 0
  foreach entry [lsort -integer -index 0 $pins] {
    set iterm [lindex $entry 1]
    set net [$iterm getNet]
    lassign [place_of $iterm] x y
    set outward [expr {$x > $centre ? 1 : -1}]
    set offset [expr {round((1.5 + ($rank % 8) * 1.2) * $dbu)}]
    incr rank
    set name engine_${index}_[regsub -all {\W} [[$iterm getMTerm] getName] _]_buffer
    set buffer [odb::dbInst_create $block $pin_master $name]
    $buffer setLocation [expr {$x + $outward * $offset}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $iterm disconnect
    set stub [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $stub
    $iterm connect $stub
    lappend pin_buffers $buffer
  }
}
puts "descriptor pins with a buffer of their own: [llength $pin_buffers]"
detailed_placement
foreach buffer $pin_buffers {
  $buffer setDoNotTouch 1
  $buffer setPlacementStatus FIRM
}

# The corners where a channel between rows of engines opens into a pocket
# carry the descriptor and command buses, some 260 wires in under 10 um,
# beside the first pins of the notch edges, and the ends of the spine take
# the crossings between the groups. Cells that placement puts there leave
# the router too few tracks to get through. Cells are held to 10%
# within 15 um of each corner and spine end, and spread again from where
# they stand. Holding the whole channels, the spine and the margins as well
# drove dispatch registers some 150 um away, to the die's north edge, and
# cost 470 ps of setup.
set channels {}
set low ""
foreach span [lsort -integer -index 0 $spans] {
  lassign $span bottom top
  if {$low ne "" && $bottom > $low} { lappend channels [list $low $bottom] }
  set low [expr {$low eq "" ? $top : max($low, $top)}]
}
set notch_edges {}
set notch_floors {}
foreach inst [dict values $engines] {
  set outline [$inst getBBox]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "M1"} continue
    set box [placed_rect $inst $obstruction]
    if {[$box dy] == [$outline getDY]} {
      if {[$box xMax] < [$outline xMax]} { lappend notch_edges [$box xMax] }
      if {[$box xMin] > [$outline xMin]} { lappend notch_edges [$box xMin] }
    } elseif {[$box dx] == [$outline getDX]} {
      if {[$box yMax] < [$outline yMax]} { lappend notch_floors [$box yMax] }
      if {[$box yMin] > [$outline yMin]} { lappend notch_floors [$box yMin] }
    }
  }
}

# the spine between the columns, and where it opens into the pockets
set spine_west [$core xMin]
set spine_east [$core xMax]
foreach inst [dict values $engines] {
  set outline [$inst getBBox]
  if {([$outline xMin] + [$outline xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2} {
    set spine_west [expr {max($spine_west, [$outline xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$outline xMin])}]
  }
}
set reach [expr {round(15.0 * $dbu)}]
set regions {}
foreach channel [lsort -unique $channels] {
  lassign $channel bottom top
  foreach x [lsort -unique -integer $notch_edges] {
    lappend regions [list [expr {$x - $reach}] [expr {$bottom - $reach}] [expr {$x + $reach}] [expr {$top + $reach}]]
  }
}
foreach y [lsort -unique -integer $notch_floors] {
  lappend regions [list [expr {$spine_west - $reach}] [expr {$y - $reach}] [expr {$spine_east + $reach}] [expr {$y + $reach}]]
}
set blockages {}
foreach region $regions {
  lappend blockages [create_blockage -region [lmap value $region { expr {$value / double($dbu)} }] -max_density 10]
}
global_placement -incremental -routability_driven -density 0.35

# the blockages served the spreading alone, and taps stand under them
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach buffer $pin_buffers { $buffer setPlacementStatus PLACED }
detailed_placement
estimate_parasitics -placement

# Clock gates go to their registers, so that only the enable takes the detour.
set moved 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks [loads_of $net]
  if {![llength $sinks]} continue
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [place_of $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set centre [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  if {![blocked [place_of [$inst findITerm GCLK]] $centre]} continue
  $inst setLocation {*}$centre
  incr moved
}
puts "clock gates moved to their registers: $moved"

lead_round

# the long runs get their repeaters along the corridors, and those that
# repair put on a line through an engine are led round again
estimate_parasitics -placement
repair_design
lead_round
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

source $::env(FLOW_DIR)/common/save.tcl
