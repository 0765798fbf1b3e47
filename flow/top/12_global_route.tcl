set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/corners.tcl

# The router writes its report only where it leaves overflow, so a report
# of an earlier run is taken away first. Overflow stops the stage.
set congestion $::env(STAGE_OUT).congestion.rpt
file delete $congestion
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose

# Repair on the global routes, which price the long nets over the engines at
# M7's resistance, since nothing below M7 crosses an engine.
estimate_parasitics -global_routing
read_constraints
report_check_types -max_slew -max_capacitance -violators -digits 1

global_route -start_incremental
repair_design_both_modes
repair_timing -setup -setup_margin 10
source $::env(FLOW_DIR)/top/detours.tcl
lead_round
repair_hold
detailed_placement
global_route -end_incremental

# the kit has no antenna rules, so this finds nothing until it gets some
repair_antennas

estimate_parasitics -global_routing
report_clock_skew
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

source $::env(FLOW_DIR)/common/save.tcl
