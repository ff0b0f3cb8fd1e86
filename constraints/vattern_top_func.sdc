# CLOCKS
create_clock -name clk -period 8.316 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls are static and held low in the functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set west_inputs [get_ports {adc_sample[*] adc_gain[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -max 4.2 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

set north_inputs [get_ports {ttc_strobe ttc_l0a ttc_bcr ttc_ecr}]
set_input_delay {*}$outside -max 3.7 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs

set_input_delay {*}$outside -max 4.2 [get_ports ro_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ro_ready]

set east_outputs [get_ports {eng_data[*] eng_sof eng_valid ro_data[*] ro_valid ro_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -max 3.3 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set_input_delay {*}$apb_outside -max 18.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_output_delay {*}$apb_outside -max 18.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# Both resets are asynchronous at the pins and reach only reset_sync, whose
# release is synchronized, so the pin paths are bounded like a crossing.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The release is synchronized, so the pins have no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# Every path between clk and pclk ends on a two-stage synchronizer or on data
# that the request and acknowledge handshake holds stable, so only its length
# is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# For the same reason no crossing has a hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
