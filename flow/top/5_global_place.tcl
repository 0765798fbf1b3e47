source $::env(FLOW_DIR)/top/open.tcl

# The top's cells fill about a tenth of the rows in the pockets, the spine
# and the margins; a density of 0.6 keeps each pocket's logic together next
# to its engines' pins.
global_placement -timing_driven -density 0.6

source $::env(FLOW_DIR)/common/save.tcl
