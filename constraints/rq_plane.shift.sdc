# rq_plane scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, both driven by the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macros have only a typical view, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Hold scan_en high: every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Abstract views are written with abstract_view set, because a driving cell
# would be counted into every arc of the timing model.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Core clock ports. Inputs and outputs together leave 500 ps for the wire
# between two partitions' scan ports.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {scan_in[0] scan_en rst_n link_rx_valid link_rx_sop link_rx_flit[*] link_rx_crc[*] link_tx_credit plane_index[*] req_valid req_slot[*] req_addr[*] req_len[*] wr_ready}]
set core_outputs [get_ports {scan_out[0] link_tx_valid link_tx_sop link_tx_flit[*] link_tx_crc[*] link_rx_credit link_up req_ready req_open wr_valid wr_slot[*] wr_word[*] wr_data[*] evt_valid evt_slot[*] evt_kind[*] weight[*]}]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring clock ports, split as the core clock ports
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {scan_in[1] ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {scan_out[1] ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Crossings between clk and ring_clk
# No chain mixes the clocks, and the functional crossings keep the bound of
# the functional mode: held data behind a synchronized toggle, one core period.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks come from separate tester channels, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
