# regent_rq flow settings

# Design
ifeq ($(PROJECT_ROOT),)
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export PROJECT_ROOT
export PLATFORM = asap7
export DESIGN_NAME = regent_rq
export DESIGN_NICKNAME = regent_rq
export TOP_DIR = $(PROJECT_ROOT)/flow/regent_rq
export FLOW_LIB = $(PROJECT_ROOT)/flow/lib

# Sizing parameter, set once after the first synthesis
SLOTS ?= 128
export VERILOG_TOP_PARAMS = SLOTS $(SLOTS)

# Sources. The partition comes in as a black box from its abstract's Liberty.
TOP_VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
  $(PROJECT_ROOT)/rtl/common/rq_clock_gate.sv \
  $(PROJECT_ROOT)/rtl/common/rq_sync.sv \
  $(PROJECT_ROOT)/rtl/common/rq_ring_node.sv \
  $(PROJECT_ROOT)/rtl/common/rq_settings_cdc.sv \
  $(PROJECT_ROOT)/rtl/common/rq_rf_128x64.sv \
  $(PROJECT_ROOT)/rtl/common/rq_sram_64x256.sv
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/regent_rq.func.sdc
export TOP_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# Partition abstract
PLANE_ABSTRACT ?= $(PROJECT_ROOT)/build/rq_plane/abstract
export PLANE_ABSTRACT
PLANE_LEF ?= $(PLANE_ABSTRACT)/rq_plane.lef
PLANE_LIB_SS ?= $(PLANE_ABSTRACT)/rq_plane_SS.lib
PLANE_LIB_FF ?= $(PLANE_ABSTRACT)/rq_plane_FF.lib
PLANE_GDS ?= $(PROJECT_ROOT)/build/rq_plane/results/asap7/rq_plane/base/6_final.gds

# Reorder and descriptor macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLANE_LEF)
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PLANE_LIB_SS)
export ADDITIONAL_GDS = $(PLANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. RVT is loaded for the
# clock gate that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PLANE_LIB_SS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PLANE_LIB_FF)

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan: partitions, macros, keep-outs and pins all come from floorplan.tcl. The width holds
# four 83.16 um partitions, the 10, 60 and 10 um gaps rounded up to the 0.432 um grid, and 5.184 um
# at each edge for the wires to the partitions' west and east pins. The height gives 3:2 within
# about 1%, room for an 83 um band and a gap between the macro rows.
export DIE_AREA = 0 0 423.792 280.8
export CORE_AREA = 1.08 1.08 422.712 279.72
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export PIN_ORDER = $(PROJECT_ROOT)/floorplan/pin_order.csv
# Width of the pin channel west of each reorder macro column (um)
export COLUMN_CHANNEL ?= 18.0
# Gap between the two rows of reorder macros (um, before the 2.16 um row grid)
export MACRO_ROW_GAP ?= 10.8
# Orientation of the upper row of reorder macros (R0 or MX)
export UPPER_ROW_ORIENTATION ?= R0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_swap.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Routing M2 to M7; M8 and M9 carry only the power mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Routability-driven placement is off: its inflation loop went on for over an hour on this design
# without converging, and the global route after placement measures congestion directly. At 0.50
# the bank logic stood in a strip of about 6 um under the lower macro row, where every column's wires
# leave its channel; at 0.35 the placer spreads it over more of the band.
export PLACE_DENSITY ?= 0.35
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement caps its net weights at 1.3 (-timing_driven_net_weight_max). With the routed
# partition's views the default weights left -573 ps before repair on the paths from the write
# crossbar's owner registers to the reorder macros' write data. Without timing-driven placement the
# repair buffers after placement filled the macros' channels, and the global route kept 8,518
# overflow after five iterations. With the cap, placement met setup (+1.3 ps) after its repair, and the
# same global route kept 993 (1,219 for the earlier timing-driven build of this floorplan).
export GPL_TIMING_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 1.3
# seed_place.tcl can hold the output FIFO's and drain's registers, the write arbitration's registers and
# the write multiplexer gates in place during global placement. Every trial of placement 14 that held
# them in blocks congested the global route more than placement 13's free placement
# (runs/regent_rq_place_14.rst), so all are off: OUTPUT_SLICE_WIDTH, CONTROL_CLUSTER_WIDTH and
# COLUMN_MUX_ROWS empty.
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/seed_place.tcl
export OUTPUT_SLICE_WIDTH ?=
export OUTPUT_SLICE_ROWS ?= 12
export OUTPUT_SLICE_LAYOUT ?= slices
export OUTPUT_HELD_STAGES ?=
export OUTPUT_SLICE_HEIGHT ?=
export CONTROL_CLUSTER_WIDTH ?=
export COLUMN_MUX_ROWS ?=
# The plane registers' word registers (held_data and held_slot), held in a block for each plane whose
# centres PLANE_REGISTER_X gives; empty leaves them free. Held nearer the array's middle they met setup
# after the tree and cut the global route's wire by a fifth, but every trial left overflow at column 3's
# channel mouth (runs/regent_rq_place_15.rst), so they stay free.
export PLANE_REGISTER_X ?=
export PLANE_REGISTER_Y ?=
export PLANE_REGISTER_WIDTH ?=
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] ring_clk:scan_in[1]:scan_out[1]
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place.tcl
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_DIR)/clock.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts.tcl
# Clock nets longer than this (um, pin half perimeter) with at most this many register sinks get a
# buffer at each sink after the tree, so that their long runs take the clock layers (cts.tcl)
# The project's own trunk (clock_tree.tcl): trunk and branch buffers, the longest hop of the top's
# trunk and of the partition branch (um), the most registers on one tap, the most loads on one copy
# of a clock gate and its cell, and how early a root may stay after balancing (ps)
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_HOP = 90
# The H-tree spans the band from the partitions' top edge up to y = 150 um, so that its leaf rows stand at
# y = 103 and 135 um. Spread up to the lower macro row, its upper leaf row ran at y = 150 um through the
# congested corner under column 5, where the global route sent the trunk net clk_trunk_45_out 347.7 um
# for a 105.4 um span and left 1,004 registers up to 180 ps late (hold -220.7 ps, setup -479.3 ps at the
# stage); held below 150 um, no trunk net went over 2.4 times its span and the stage read -67.8 ps and
# -260.3 ps (c11, runs/regent_rq_groute_8.rst)
export CLOCK_TRUNK_REGION = 1.08 87.48 422.712 150.0
export CLOCK_BRANCH_HOP = 130
export CLOCK_TAP_SINKS = 160
# 12 loads a copy: with 24, each ICGx4 copy drove its registers over wires that put 3,472 clock pins over
# 60 ps of slew at SS on route 3 (811 pins at TT in signoff); with 12 the tree's estimate counts 266
# clock pins over 60 ps against 2,204, for 1,826 to 2,328 hold buffers (runs/regent_rq_cts_6.rst)
export CLOCK_GATE_SINKS = 12
# The gate copies are LVT, as the clock buffers and registers are: with the RTL's RVT gate (ICGx4_ASAP7_75t_R)
# the balance needed 41 delay buffers against 29 and setup after the tree's repair was -49.8 ps against
# -39.1 ps on the link-buffer placement (runs/regent_rq_cts_4.rst).
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
# Useful skew (clock_tree.tcl): pairs of an instance name pattern and how much later than the top's
# register mean those registers take their clock (ps). Empty: 60 ps and 25 ps on the host response
# registers, against host_rsp_ready's misses, added 3,100 and 2,500 hold buffers (runs/regent_rq_cts_4.rst).
export CLOCK_SKEW =
export CLOCK_BALANCE_TOLERANCE = 12
# How much later than the top's register mean the partitions' registers take their clock (ps), after
# the balance and its trim of the branch's root buffer; negative is earlier
export CLOCK_PARTITION_OFFSET ?= 0
export CLOCK_LEAF_LENGTH ?= 100
export CLOCK_LEAF_SINKS ?= 6
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route
# Placement 13's 30 congestion iterations ended with no overflow after layer assignment
# (runs/regent_rq_groute_4.rst), but with 239 nets routed over three times their pins' span.
# The stock repair at global route is skipped: its timing repair ran for hours at this size (placement
# 9, and clock tree 6's c7, runs/regent_rq_cts_6.rst). Timing is repaired after the tree and again on
# the routed database; slew and capacitance by POST_GLOBAL_ROUTE_TCL below.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
# M2 and M3 are held back for the cells' pins, so that the wires down the macro channels take M5 and
# M7 over the macros; with M4 at 0.25 the layer assignment left M4 over capacity on 290 edges
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/groute_layers.tcl
# Slew and capacitance repair on the global route's parasitics, with the changed nets routed again: on
# placement 13 the stock repair_design at global route buffered 773 nets (1,305 buffers, 24 minutes)
# and took that stage's setup from -1,098.3 to -477.4 ps (runs/regent_rq_cts_6.rst)
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_groute.tcl
# With M4 0.15 and M5 to M7 0.10, clock tree 6 with 12 registers a gate copy (c9) left 185 edges over
# capacity after layer assignment at the lower macro row's pin corners (151 on M4) and the stage stopped
# on EST-0005; with M4 0.10 and M5 to M7 0.05 the same tree routed with none, 3,084,715 um of wire
# against 3,189,639 um and 160 nets over three times their span against 205 (variant g3,
# runs/regent_rq_groute_7.rst)
export GROUTE_LAYER_ADJUSTMENTS ?= M2 0.45 M3 0.35 M4 0.10 M5-M7 0.05
# Clock nets keep the platform's M4 to M7 (GROUTE_CLOCK_LAYERS empty). With M5 to M7 the layer
# assignment of placement 13 with clock tree 4 left 440 edges over capacity, 416 of them on M6, the
# only horizontal layer left to the clock, and the stage stopped (variant gc6); with M4 to M7 it left
# none, and no clock net detoured (gc5, runs/regent_rq_groute_5.rst).
export GROUTE_CLOCK_LAYERS ?=

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# Band that the floorplan check holds the placed utilization to (percent)
export UTILIZATION_BAND = 45 65
