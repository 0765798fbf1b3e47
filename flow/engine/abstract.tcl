source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/outline.tcl
set out $::env(ENGINE_DIR)

# the timing view is written without the ports' drivers, because the model
# would count a driver into every arc.
set constraints [open $::env(SDC)]
set lines [split [read $constraints] \n]
close $constraints
set view_sdc $out/abstract.sdc
set stripped [open $view_sdc w]
puts $stripped [join [lsearch -all -inline -not $lines {set_driving_cell *}] \n]
close $stripped
read_sdc $view_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
write_timing_model -library_name rxe_engine_ss -cell_name rxe_engine $out/rxe_engine_ss.lib

source $::env(FLOW_DIR)/engine/abstract_lef.tcl

set ready [open $out/ABSTRACT_READY w]
puts $ready "$out/rxe_engine.lef"
puts $ready "$out/rxe_engine_ss.lib"
close $ready
