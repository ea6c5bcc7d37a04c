# S2AC top, functional mode

# Core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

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
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Request ports
set req_inputs [get_ports {req*_valid req*_data[*]}]
set_input_delay {*}$core_edge -max 500 $req_inputs
set_input_delay {*}$core_edge -min 0 $req_inputs
set_output_delay {*}$core_edge -max 380 [get_ports {req*_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {req*_ready}]

# Attribute ports
set attr_outputs [get_ports {attr*_valid attr*_data[*]}]
set_output_delay {*}$core_edge -max 380 $attr_outputs
set_output_delay {*}$core_edge -min 0 $attr_outputs

# Walker links
set walk_inputs [get_ports {walk_req_ready walk_rsp_valid walk_rsp_data[*]}]
set walk_outputs [get_ports {walk_req_valid walk_req_data[*] walk_rsp_ready}]
set_input_delay {*}$core_edge -max 350 $walk_inputs
set_input_delay {*}$core_edge -min 0 $walk_inputs
set_output_delay {*}$core_edge -max 380 $walk_outputs
set_output_delay {*}$core_edge -min 0 $walk_outputs

# AHB-Lite registers
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_edge -max 1100 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1100 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Scan chains, 0 to 22 on the core clock and 23 on the fabric clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports {scan_in[23]}]
set fabric_scan_out [get_ports {scan_out[23]}]
set_input_delay {*}$core_edge -max 380 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 380 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max 1100 $fabric_scan_in
set_input_delay {*}$fabric_edge -min 0 $fabric_scan_in
set_output_delay {*}$fabric_edge -max 1100 $fabric_scan_out
set_output_delay {*}$fabric_edge -min 0 $fabric_scan_out

# Crossings between the core and fabric clocks
# The clocks are asynchronous and every crossing goes through a two-stage
# synchronizer or is held data behind a synchronized toggle. Each path is
# bounded to one core period so that held data settles before its toggle is
# seen, and the hold check across the clocks is dropped.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Resets
# Each reset is asserted asynchronously and released through a reset
# synchronizer in every domain that it clears, so its path is bounded to one
# core period and has no hold check. The input delays only clock the ports for
# the timer, since the bound replaces them.
set_input_delay {*}$core_edge 0 [get_ports {core_rst_n fabric_rst_n}]
set_input_delay {*}$fabric_edge 0 -add_delay [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]
