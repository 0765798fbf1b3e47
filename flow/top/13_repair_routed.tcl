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
set rules $platform/rcx_patterns.rules
set slew_margin 15
proc read_extracted {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::env(STAGE_OUT).spef
  read_spef -corner slow $::env(STAGE_OUT).spef
  read_spef -corner fast $::env(STAGE_OUT).spef
  read_constraints
}
read_extracted
report_check_types -max_slew -max_capacitance -violators -digits 1

# every cell with its master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin $slew_margin
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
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
set drc_report $::env(STAGE_OUT).drc.rpt
proc route {} {
  detailed_route -output_drc $::drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    {*}$::env(ROUTE_OPTIONS)
  set report [open $::drc_report]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "router markers left: $markers"
  return $markers
}
set markers [route]
for {set call 1} {$markers > 0 && $call < 4} {incr call} {
  set markers [route]
}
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
