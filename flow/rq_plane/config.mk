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
# The core holds 3,460 um2 at 54%: 2,417 um2 of cells at the first synthesis,
# 310 um2 more once every flop is a scan flop, and 734 um2 of macros.
export DIE_AREA = 0 0 82.08 82.08
export CORE_AREA = 1.08 1.08 81.0 81.0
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
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PLANE_DIR)/clock.tcl
export POST_CTS_TCL = $(PLANE_DIR)/cts.tcl
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(PLANE_DIR)/final_report.tcl

# Band of placed utilization for the floorplan check (percent). Placement adds
# port buffers, taps and repair to the 54% of the floorplan.
export UTILIZATION_BAND = 52 60
