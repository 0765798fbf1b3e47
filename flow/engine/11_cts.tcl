source $::env(FLOW_DIR)/engine/corners.tcl
estimate_parasitics -placement

# The SRAMs stay on clk_core while the tree is built. The builder gives each
# its own leaf buffer, hung on the register tree beside the leaf buffers of
# the registers, and balances it with them. Taken off and hung on the tree
# afterwards, they arrived 65 ps after the registers.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L {*}$::env(CTS_OPTIONS)

# port budgets from the mean arrival of the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

report_clock_latency
report_clock_skew
report_corners

source $::env(FLOW_DIR)/common/save.tcl
