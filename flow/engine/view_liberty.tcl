source $::env(FLOW_DIR)/engine/corners.tcl

# one corner in the session, since a second one would lend the model its
# clock-to-output times
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints

set name rxe_engine_[string tolower $::env(CORNER)]
write_timing_model -library_name $name -cell_name rxe_engine $::env(VIEW_DIR)/$name.lib
