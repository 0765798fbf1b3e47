source $::env(FLOW_DIR)/common/open.tcl

# the cells fill a third of the free area or less; a density of 0.55 keeps
# related cells together while leaving the compare region room to route.
global_placement -timing_driven -routability_driven -density 0.55

source $::env(FLOW_DIR)/common/save.tcl
