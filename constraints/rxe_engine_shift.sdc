create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds the scan muxes and the clock gates' test enable on
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM views are typical only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_core interfaces
set shift_budget 4000
set core_inputs [get_ports {core_reset desc0_valid desc0_data* desc1_valid desc1_data* cmd_credit evt_credit scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {desc0_credit desc1_credit cmd_valid cmd_data* evt_valid evt_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $shift_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $shift_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# engine_id is static: the delay only names its clock, and its bound stands with the exceptions
set_input_delay {*}$outside 0 [get_ports engine_id*]

# clk_ring interfaces
set ring_inputs [get_ports {ring_reset ring_in_* scan_in[4]}]
set ring_outputs [get_ports {ring_out_* scan_out[4]}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max $shift_budget $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max $shift_budget $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# core to ring: held data is taken on a synchronized toggle, so it must settle within one core period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 1176
# core to ring: the two shift clocks come from separate ports and have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# ring to core: held data is taken on a synchronized toggle, so it must settle within one core period
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 1176
# ring to core: the two shift clocks come from separate ports and have no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# static index
# engine_id is tied at the top and settles long before either reset ends, so no shift budget applies to it.
# A bound of one core period keeps its wires as short as those of the other crossings.
set_max_delay -ignore_clock_latency -from [get_ports engine_id*] 1176
# engine_id does not change after reset (assertions engine_id_static_core and
# engine_id_static_ring), so it has no hold relation to either clock
set_false_path -hold -from [get_ports engine_id*]
