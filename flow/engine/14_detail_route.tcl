source $::env(FLOW_DIR)/engine/corners.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints

set drc_report $::env(STAGE_OUT).drc.rpt
detailed_route {*}$::env(ROUTE_OPTIONS) -output_drc $drc_report

# The layout tool's hook closes the route's last markers and repairs setup
# and hold on extracted wires. The hold margin is kept for the top.
set rules $platform/rcx_patterns.rules
set setup_margin 5
set hold_margin 6
source $::env(ROUTE_CLOSURE)

report_clock_skew
report_corners

source $::env(FLOW_DIR)/common/save.tcl
