set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/corners.tcl
estimate_parasitics -global_routing
read_constraints

# The router ends a call where its count of markers falls slowly, and a
# further call goes on from there, so it is called again while markers are
# left, three more times at most.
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

set summary [open $::env(STAGE_OUT).summary w]
puts $summary "router_markers $markers"
close $summary

source $::env(FLOW_DIR)/common/save.tcl
