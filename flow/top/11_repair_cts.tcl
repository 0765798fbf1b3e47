set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/corners.tcl
estimate_parasitics -placement
read_constraints

# slew and load behind the tree
repair_design

# The functional constraints hold the scan enable at 0, which leaves its tree
# without slews, so its nets are repaired once more with the enable free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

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
