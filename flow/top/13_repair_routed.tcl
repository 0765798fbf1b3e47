set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/corners.tcl

# The sign-off's timer finds slews at the slow corner above what the flow's
# extraction gives on long routed nets: the four word[39] registers of
# spine_event_buffer, fed by one BUFx3 over 95 um of the spine, read 0.3248 ns
# there against the limit of 0.32 ns, and 0.2843 ns here, 14% less. So the
# routed layout is repaired once more on its extracted wires with 15% of each
# slew limit kept in hand, in both modes, and only the nets of the cells that
# the repair adds, resizes or moves are routed again. Every other wire and
# cell, the clock trees among them, stays as it is.
set slew_margin 15
read_extracted
report_check_types -max_slew -max_capacitance -violators -digits 1

# every cell with its master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design_both_modes -slew_margin $slew_margin
detailed_placement

# the nets of the cells that are new, resized or moved lose their wires
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "cells added, resized or moved: $changed; nets routed again: [dict size $touched]"
global_route -end_incremental

# The router takes the touched nets alone, with every other net held.
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
  lappend kept $net
}
foreach net $kept { $net setDoNotTouch 1 }
set markers [route_until_clean $::env(STAGE_OUT).drc.rpt]
foreach net $kept { $net setDoNotTouch 0 }

read_extracted
report_check_types -max_slew -max_capacitance -violators -digits 1
report_corners
set summary [open $::env(STAGE_OUT).summary a]
puts $summary "router_markers $markers"
puts $summary "repaired_cells $changed"
puts $summary "rerouted_nets [dict size $touched]"
close $summary

source $::env(FLOW_DIR)/common/save.tcl
