source $::env(FLOW_DIR)/engine/corners.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints

# the router leaves its last markers to finish_route, whose own solver closes
# them where the full route gave up on one via at the die's edge
set drc_report $::env(STAGE_OUT).drc.rpt
detailed_route -quick -output_drc $drc_report
finish_route

# setup and hold on extracted wires, with the hold margin kept for the top
set rules $platform/rcx_patterns.rules
repair_routed_timing -setup_margin 5 -hold_margin 6 -extract_args [list -ext_model_file $rules] \
  -route_args [list -quick -output_drc $drc_report]
finish_route
detailed_route -check_only -output_drc $drc_report

report_clock_skew
report_corners

source $::env(FLOW_DIR)/common/save.tcl
