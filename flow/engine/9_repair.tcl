source $::env(FLOW_DIR)/common/open.tcl
estimate_parasitics -placement

# a buffer at every port that switches
buffer_ports

# slew, load and fanout; the fanout limit also gives scan_en its tree
set_max_fanout 24 [current_design]
repair_design

repair_timing -setup

report_tns
report_wns
source $::env(FLOW_DIR)/common/save.tcl
