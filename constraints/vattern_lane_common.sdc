source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every lane port is registered on both sides, and each side gets half a period.
set budget [expr {$lane_period / 2.0}]
set outside [at_mean_arrival clk]

set west_inputs [get_ports {sample_in[*] sample_strobe_in sample_run_in energy_in[*] coef_resp_in[*] scan_in[*]}]
set east_inputs [get_ports {coef_req_in[*]}]
set north_inputs [get_ports {rst_n lane_id[*] scan_en test_mode}]
set inputs [concat $west_inputs $east_inputs $north_inputs]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set east_outputs [get_ports {sample_out[*] sample_strobe_out sample_run_out energy_out[*] energy_strobe_out energy_valid_out coef_resp_out[*] scan_out[*]}]
set west_outputs [get_ports {coef_req_out[*]}]
set outputs [concat $east_outputs $west_outputs]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
