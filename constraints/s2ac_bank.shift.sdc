# S2AC bank, scan shift mode

# Core clock at the shift rate
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable held high in shift mode
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Every data port at half the shift period
set data_inputs [get_ports {op_valid op_kind[*] op_data[*] scan_in[*]}]
set data_outputs [get_ports {res_valid res_kind[*] res_data[*] scan_out[*]}]
set_input_delay {*}$core_edge -max 2500 $data_inputs
set_input_delay {*}$core_edge -min 0 $data_inputs
set_output_delay {*}$core_edge -max 2500 $data_outputs
set_output_delay {*}$core_edge -min 0 $data_outputs

# Reset
# The bank's reset is already synchronized at the top and is sampled by the
# bank's own reset pipeline, so it is timed like the other inputs.
set_input_delay {*}$core_edge -max 2500 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
