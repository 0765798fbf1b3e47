set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/corners.tcl
estimate_parasitics -global_routing
read_constraints

set drc_report $::env(STAGE_OUT).drc.rpt
set markers [route_until_clean $drc_report]

set summary [open $::env(STAGE_OUT).summary w]
puts $summary "router_markers $markers"
close $summary

source $::env(FLOW_DIR)/common/save.tcl
