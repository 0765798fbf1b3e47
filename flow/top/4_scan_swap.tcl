source $::env(FLOW_DIR)/top/open.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/save.tcl
