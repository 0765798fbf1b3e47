source $::env(FLOW_DIR)/engine/corners.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# layers as the floorplan set them, M2 to M6
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose

repair_antennas

estimate_parasitics -global_routing
report_clock_skew
report_corners
report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1

source $::env(FLOW_DIR)/common/save.tcl
