# S2AC bank, functional mode

# Core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# Operations from the distributor
# The top keeps 400 ps for its bank-slot register (clock to output about 60 ps)
# and up to 200 um of repeated wire (about 130 ps), doubled for the latency
# difference between the levels. The bank keeps 513 ps to its input register.
set op_ports [get_ports {op_valid op_kind[*] op_data[*]}]
set_input_delay {*}$core_edge -max 400 $op_ports
set_input_delay {*}$core_edge -min 0 $op_ports

# Results to the response merge
# Mirror of the operation budget: the top keeps 400 ps for 200 um of wire and
# the setup of its merge input register.
set res_ports [get_ports {res_valid res_kind[*] res_data[*]}]
set_output_delay {*}$core_edge -max 400 $res_ports
set_output_delay {*}$core_edge -min 0 $res_ports

# Scan chains
set_input_delay {*}$core_edge -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Reset
# The bank's reset is already synchronized at the top and is sampled by the
# bank's own reset pipeline, so it is timed like the operation inputs.
set_input_delay {*}$core_edge -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
