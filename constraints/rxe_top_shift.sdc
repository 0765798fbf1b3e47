create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds the scan muxes and the clock gates' test enable on
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_budget 4000
set outside [at_mean_arrival clk_core]

# descriptor ports
set_input_delay {*}$outside -max $shift_budget [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
set_input_delay {*}$outside -min 0 [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
set_output_delay {*}$outside -max $shift_budget [get_ports {desc0_ready desc1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {desc0_ready desc1_ready}]

# command ports
set_input_delay {*}$outside -max $shift_budget [get_ports {cmd0_ready cmd1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cmd0_ready cmd1_ready}]
set_output_delay {*}$outside -max $shift_budget [get_ports {cmd0_valid cmd0_data* cmd1_valid cmd1_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cmd0_valid cmd0_data* cmd1_valid cmd1_data*}]

# event port
set_input_delay {*}$outside -max $shift_budget [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set_output_delay {*}$outside -max $shift_budget [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data*}]

# clk_core scan chains
set_input_delay {*}$outside -max $shift_budget [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max $shift_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# rst_core_n is asynchronous: the delay only names its clock, and its bound stands with the exceptions
set_input_delay {*}$outside 0 [get_ports rst_core_n]

set outside [at_mean_arrival clk_ring]

# register ring
set_input_delay {*}$outside -max $shift_budget [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max $shift_budget [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# clk_ring scan chain
set_input_delay {*}$outside -max $shift_budget [get_ports scan_in[4]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[4]]
set_output_delay {*}$outside -max $shift_budget [get_ports scan_out[4]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[4]]

# rst_ring_n is asynchronous: the delay only names its clock, and its bound stands with the exceptions
set_input_delay {*}$outside 0 [get_ports rst_ring_n]

# resets
# rst_core_n is asynchronous and enters a two-stage synchronizer, which must see it within one core period
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 1176
# rst_core_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_core_n]
# rst_ring_n is asynchronous and enters a two-stage synchronizer, which must see it within one ring period
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] 8000
# rst_ring_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_ring_n]

# core to ring: held data is taken on a synchronized toggle, so it must settle within one core period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 1176
# core to ring: the two shift clocks come from separate ports and have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# ring to core: held data is taken on a synchronized toggle, so it must settle within one core period
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 1176
# ring to core: the two shift clocks come from separate ports and have no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
