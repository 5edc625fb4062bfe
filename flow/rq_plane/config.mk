# rq_plane flow settings

# Design
export PLATFORM = asap7
export DESIGN_NAME = rq_plane
export DESIGN_NICKNAME = rq_plane
export PLANE_DIR = $(PROJECT_ROOT)/flow/rq_plane
export FLOW_LIB = $(PROJECT_ROOT)/flow/lib

# Sources, as the design's description lists them for sign-off
PLANE_VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/rq_plane.json))
$(if $(strip $(PLANE_VERILOG_FILES)),,$(error no RTL files found in designs/rq_plane.json))
export VERILOG_FILES = $(PLANE_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/rq_plane.func.sdc
export FLOW_SCAN_FREE = 1

# Register file macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. RVT is loaded for the
# clock gate that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# The outline fixed at RTL freeze: 54% of the frozen netlist's 2,782.9 um2 of
# cells and 749.1 um2 of macros needs a core of 80.87 um, a die of 83.03 um,
# and 83.16 um on the 0.27 um row grid.
export DIE_AREA = 0 0 83.16 83.16
export CORE_AREA = 1.08 1.08 82.08 82.08
export FOOTPRINT_TCL = $(PLANE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PLANE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(PLANE_DIR)/scan_swap.tcl
export PDN_TCL = $(PLANE_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(PLANE_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] ring_clk:scan_in[1]:scan_out[1]
export POST_DETAIL_PLACE_TCL = $(PLANE_DIR)/post_place.tcl

# Clock tree
# Each entry gate of the header record queue clocks 37 registers spread over
# the array; scan_stitch.tcl moves every gate to its registers' median after
# global placement, so the 64 gated trees do not all start at the decoder.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PLANE_DIR)/clock.tcl
export POST_CTS_TCL = $(PLANE_DIR)/cts.tcl
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route
# At the 82.08 um build the guides put 46% of M3's and 41% of M2's capacity to
# use against 26%, 16% and 5% on M4 to M6, and M2 and M3 held most of the
# detailed route's violations; M2 and M3 keep more room for pin access here.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/groute_layers.tcl
export GROUTE_LAYER_ADJUSTMENTS ?= M2 0.50 M3 0.40 M4-M6 0.20

# Final report
export PRE_FINAL_REPORT_TCL = $(PLANE_DIR)/final_report.tcl

# Band of placed utilization for the floorplan check (percent). Placement adds
# port buffers, taps and repair to the 54% of the floorplan.
export UTILIZATION_BAND = 52 60
