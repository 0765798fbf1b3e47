source $::env(FLOW_DIR)/top/open.tcl

set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]

# ports by name, each pattern in bit order
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set names {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    foreach name [lsort -dictionary $names] {
      if {$name ni $found} { lappend found $name }
    }
  }
  return $found
}

# Pins two tracks apart and 0.192 um long, centred on a point of an edge:
# M4 on the west and east edges, M5 on the north edge.
proc place_group {names edge centre} {
  set pitch [expr {round(0.048 * $::dbu)}]
  set offset [expr {round(0.012 * $::dbu)}]
  set step [expr {2 * $pitch}]
  set start [expr {$centre - $step * ([llength $names] - 1) / 2}]
  set start [expr {$offset + ($start - $offset) / $pitch * $pitch}]
  set length 0.192
  foreach name $names {
    set along [expr {$start / double($::dbu)}]
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list [expr {$length / 2}] $along] -pin_size [list $length 0.024] }
      east { place_pin -pin_name $name -layer M4 -location [list [expr {$::die_x / double($::dbu) - $length / 2}] $along] -pin_size [list $length 0.024] }
      north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$::die_y / double($::dbu) - $length / 2}]] -pin_size [list 0.024 $length] }
    }
    incr start $step
  }
}

# A group's pocket lies on the channel that its engines' notches face: north
# of an engine placed R0 or MY, south of one placed MX or R180.
proc pocket_centre {indices} {
  set centres {}
  foreach index $indices {
    set box [[dict get $::engines $index] getBBox]
    set north [expr {[[dict get $::engines $index] getOrient] in {R0 MY}}]
    set edge [expr {$north ? [$box yMax] : [$box yMin]}]
    set facing [expr {$north ? $::die_y : 0}]
    dict for {other inst} $::engines {
      set other_box [$inst getBBox]
      if {$north && [$other_box yMin] >= $edge} { set facing [expr {min($facing, [$other_box yMin])}] }
      if {!$north && [$other_box yMax] <= $edge} { set facing [expr {max($facing, [$other_box yMax])}] }
    }
    lappend centres [expr {($edge + $facing) / 2}]
  }
  expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}
}
set group_a {}
set group_b {}
foreach index [lsort -integer [dict keys $engines]] {
  if {$index < 4} { lappend group_a $index } else { lappend group_b $index }
}
set pocket_a [pocket_centre $group_a]
set pocket_b [pocket_centre $group_b]

# descriptors in from the west and commands out to the east, along their pocket's channel
place_group [ports {desc0_valid desc0_ready desc0_data*}] west $pocket_a
place_group [ports {desc1_valid desc1_ready desc1_data*}] west $pocket_b
place_group [ports {cmd0_valid cmd0_ready cmd0_data*}] east $pocket_a
place_group [ports {cmd1_valid cmd1_ready cmd1_data*}] east $pocket_b

# North edge: the ring enters over the west column, which it passes first,
# and leaves over the east column; events, clocks, resets and scan sit at
# the spine.
set west_box [[dict get $engines 0] getBBox]
set east_box [[dict get $engines 1] getBBox]
set west_centre [expr {([$west_box xMin] + [$west_box xMax]) / 2}]
set east_centre [expr {([$east_box xMin] + [$east_box xMax]) / 2}]
set spine [expr {$die_x / 2}]
set track_pair [expr {round(0.096 * $dbu)}]
set events [ports {evt_valid evt_ready evt_data*}]
set control [ports {scan_in* clk_ring rst_ring_n clk_core rst_core_n scan_en}]
set scan_out [ports {scan_out*}]
place_group [ports {ring_in_valid ring_in_first ring_in_last ring_in_data*}] north $west_centre
place_group $events north $spine
place_group $control north [expr {$spine - $track_pair * ([llength $events] + [llength $control] + 8) / 2}]
place_group $scan_out north [expr {$spine + $track_pair * ([llength $events] + [llength $scan_out] + 8) / 2}]
place_group [ports {ring_out_valid ring_out_first ring_out_last ring_out_data*}] north $east_centre

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} { error "$unplaced ports have no pin" }
puts [format "pocket A channel at %.3f um, pocket B channel at %.3f um" \
  [expr {$pocket_a / double($dbu)}] [expr {$pocket_b / double($dbu)}]]

source $::env(FLOW_DIR)/common/save.tcl
