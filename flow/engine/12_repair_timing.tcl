source $::env(FLOW_DIR)/engine/corners.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# setup and hold at both corners. Hold is repaired to 6 ps beyond the
# uncertainty, since the top's flat timing reads hold inside the block worse
# than the block alone does.
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_corners
report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1

source $::env(FLOW_DIR)/common/save.tcl
