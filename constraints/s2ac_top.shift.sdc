# S2AC top, scan shift mode

# Core clock at the shift rate
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock at the shift rate
create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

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
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Every data port at half the shift period
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[23]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[23]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_inputs [concat [get_ports {req*_valid req*_data[*] walk_req_ready walk_rsp_valid walk_rsp_data[*]}] $core_scan_in]
set core_outputs [concat [get_ports {req*_ready attr*_valid attr*_data[*] walk_req_valid walk_req_data[*] walk_rsp_ready}] $core_scan_out]
set_input_delay {*}$core_edge -max 2500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$fabric_edge -max 2500 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 2500 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# Crossings between the core and fabric clocks
# The clocks are asynchronous and every crossing goes through a two-stage
# synchronizer or is held data behind a synchronized toggle. Each path is
# bounded to half the shift period, and the hold check across the clocks is
# dropped.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Resets
# Each reset is asserted asynchronously and released through a reset
# synchronizer in every domain that it clears, so its path is bounded to half
# the shift period and has no hold check. The input delays only clock the
# ports for the timer, since the bound replaces them.
set_input_delay {*}$core_edge 0 [get_ports {core_rst_n fabric_rst_n}]
set_input_delay {*}$fabric_edge 0 -add_delay [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 2500 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]
