read_db $::env(STAGE_IN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/common/outline.tcl
set out $::env(VIEW_DIR)
source $::env(FLOW_DIR)/engine/abstract_lef.tcl
