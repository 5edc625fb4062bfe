# regent_rq functional mode (ps, fF)

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The implementation flow sets FLOW_SCAN_FREE to leave scan_en free, so that hold repair also covers the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Scan enable is low in functional mode, so the scan multiplexers and the clock gates' test enables are off.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Leave scan enable's setup to the tester in the flow only. It is constant in both sign-off modes, and
  # a 445 ps budget on a net to every scan flop of the die is not a functional path; its hold stays timed.
  set_false_path -setup -from [get_ports scan_en]
}

# Port groups
set plane_inputs [get_ports {plane*_tx_credit plane*_rx_valid plane*_rx_sop plane*_rx_flit[*] plane*_rx_crc[*]}]
set plane_outputs [get_ports {plane*_tx_valid plane*_tx_sop plane*_tx_flit[*] plane*_tx_crc[*] plane*_rx_credit plane*_link_up}]
set host_inputs [get_ports {host_req_valid host_req_data[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data[*] host_rsp_tag[*] host_rsp_last host_rsp_error}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set core_control_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_control_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set ring_control_inputs [get_ports {ring_rst_n scan_in[1]}]
set ring_control_outputs [get_ports {scan_out[1]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 $host_outputs

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Plane links
set_input_delay {*}$core_reference -max 310 $plane_inputs
set_input_delay {*}$core_reference -min 0 $plane_inputs
set_output_delay {*}$core_reference -max 310 $plane_outputs
set_output_delay {*}$core_reference -min 0 $plane_outputs

# Host ports
set_input_delay {*}$core_reference -max 445 $host_inputs
set_input_delay {*}$core_reference -min 0 $host_inputs
set_output_delay {*}$core_reference -max 445 $host_outputs
set_output_delay {*}$core_reference -min 0 $host_outputs

# Core reset and scan ports
set_input_delay {*}$core_reference -max 445 $core_control_inputs
set_input_delay {*}$core_reference -min 0 $core_control_inputs
set_output_delay {*}$core_reference -max 445 $core_control_outputs
set_output_delay {*}$core_reference -min 0 $core_control_outputs

# Configuration ring
set_input_delay {*}$ring_reference -max 1600 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 1600 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# Ring reset and the ring_clk scan chain
set_input_delay {*}$ring_reference -max 445 $ring_control_inputs
set_input_delay {*}$ring_reference -min 0 $ring_control_inputs
set_output_delay {*}$ring_reference -max 445 $ring_control_outputs
set_output_delay {*}$ring_reference -min 0 $ring_control_outputs

# The ring's settings and status cross as held data behind two-stage synchronizers, so each path
# between clk and ring_clk is bounded to one core period and its hold check is void.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the crossings from ring_clk into clk.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The reorder and descriptor macros have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
