source $::env(FLOW_DIR)/common/open.tcl

# chains 0 to 3 on clk_core, chain 4 on clk_ring
set scan_chains {clk_core {0 1 2 3} clk_ring {4}}
source $::env(FLOW_DIR)/common/scan_stitch.tcl

source $::env(FLOW_DIR)/common/save.tcl
