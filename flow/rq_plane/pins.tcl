# rq_plane pin placement

source $::env(FLOW_LIB)/pins.tcl

set block [ord::get_db_block]

# Place the link under the top's die pins, transmit then receive fields
set link [link_pin_order $block link_ link_up]
place_edge_pins $block $link south M5 8.64 0.192

# Place the sprayer, crossbar and event ports north, toward the top's band
set north [ports_in_order $block {
  plane_index req_valid req_slot req_addr req_len req_ready req_open
  evt_valid evt_slot evt_kind weight
  wr_ready wr_valid wr_slot wr_word wr_data
}]
place_edge_pins $block $north north M5 4.32 0.144

# Place clocks, resets, scan and the incoming ring west
set west [ports_in_order $block {
  ring_in_valid ring_in_data ring_rst_n ring_clk
  scan_in scan_en rst_n clk
}]
place_edge_pins $block $west west M4 24.0 0.384

# Place the outgoing ring and scan outputs east, below the macro column
set east [ports_in_order $block {scan_out ring_out_valid ring_out_data}]
place_edge_pins $block $east east M4 2.4 0.192

check_pins_placed $block
