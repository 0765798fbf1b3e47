set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/corners.tcl
estimate_parasitics -placement
read_constraints

# slew and load behind the tree, in both modes
repair_design_both_modes

repair_timing -setup -setup_margin 15

# repeaters that the repairs put on a line through an engine are led round
source $::env(FLOW_DIR)/top/detours.tcl
lead_round

repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

source $::env(FLOW_DIR)/common/save.tcl
