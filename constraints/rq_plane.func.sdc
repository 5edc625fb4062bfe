# rq_plane functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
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

# Hold scan_en low in functional mode. The implementation flow sets FLOW_SCAN_FREE
# to leave it free, so that hold repair also covers the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Abstract views are written with abstract_view set, because a driving cell
# would be counted into every arc of the timing model.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Core clock ports
set core_clock [at_mean_arrival clk]

# Plane link (south edge, under the top's die pins)
set link_inputs [get_ports {link_rx_valid link_rx_sop link_rx_flit[*] link_rx_crc[*] link_tx_credit}]
set link_outputs [get_ports {link_tx_valid link_tx_sop link_tx_flit[*] link_tx_crc[*] link_rx_credit link_up}]
set_input_delay {*}$core_clock -max 340 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 340 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# Sprayer, crossbar and events (north edge, registers in the top's band)
set north_inputs [get_ports {plane_index[*] req_valid req_slot[*] req_addr[*] req_len[*] wr_ready}]
set north_outputs [get_ports {req_ready req_open wr_valid wr_slot[*] wr_word[*] wr_data[*] evt_valid evt_slot[*] evt_kind[*] weight[*]}]
set_input_delay {*}$core_clock -max 400 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 480 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# Core reset (west edge, from the top's synchronizer)
set_input_delay {*}$core_clock -max 600 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Scan enable. It is static in this mode and held by case analysis, so it is
# timed only where the flow leaves it free, and then it gets the whole cycle.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Ring clock ports
set ring_clock [at_mean_arrival ring_clk]

# Configuration ring (west in, east out) and ring reset. The output budget
# leaves the next partition its whole input share plus the channel between them.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 1600 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports, one chain per clock
set_input_delay {*}$core_clock -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 480 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_clock -max 1600 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_clock -max 2500 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[1]}]

# Crossings between clk and ring_clk
# Settings and readback cross as held data behind a synchronized toggle, and
# the toggle itself through rq_sync. Bound each crossing to one core period so
# that held data has settled before the toggle that loads it is seen.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
