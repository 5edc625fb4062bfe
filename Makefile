# Regent-RQ build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 4
BUILD := $(PROJECT_ROOT)/build

export PROJECT_ROOT FLOW_HOME NUM_CORES

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, scan flops and clock gates are placed by script,
# and RVT is loaded only for the clock gate that the RTL instantiates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# Run an ORFS target for one level: $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(DONT_USE)' \
  $(2)

# ORFS results of one level
results = $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: help
help:
	@echo "rq_plane-synth rq_plane-floorplan rq_plane-place rq_plane-cts rq_plane-route rq_plane-finish"
	@echo "rq_plane-checks rq_plane-timing rq_plane-cells rq_plane-abstract rq_plane-image"
	@echo "check-floorplan LEVEL=rq_plane"
	@echo "rq_plane-clean, and rq_plane-ORFS_TARGET for any other ORFS target"

# Partition stages
.PHONY: rq_plane-synth rq_plane-floorplan rq_plane-cts rq_plane-route rq_plane-finish
rq_plane-synth:
	$(call orfs,rq_plane,synth)
rq_plane-floorplan:
	$(call orfs,rq_plane,floorplan)
rq_plane-cts:
	$(call orfs,rq_plane,cts)
rq_plane-route:
	$(call orfs,rq_plane,route)
rq_plane-finish:
	$(call orfs,rq_plane,finish)

# Placement, then the checks that CI relies on
.PHONY: rq_plane-place rq_plane-checks
rq_plane-place:
	$(call orfs,rq_plane,place)
	$(MAKE) --no-print-directory rq_plane-checks
rq_plane-checks:
	@for mode in func shift; do \
	  CHECK_DATABASE=$(call results,rq_plane)/3_place.odb CHECK_MODE=$$mode \
	  CHECK_SDC=$(PROJECT_ROOT)/constraints/rq_plane.$$mode.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) \
	    -log $(BUILD)/rq_plane/check_place_$$mode.log \
	    $(PROJECT_ROOT)/flow/lib/check_place.tcl >/dev/null || \
	  { grep -E "FAIL|CHECKS" $(BUILD)/rq_plane/check_place_$$mode.log; exit 1; }; \
	  grep -E "^(checking|sdc|timing|macros|placement|supply|grid|CHECKS)" $(BUILD)/rq_plane/check_place_$$mode.log; \
	done

# Setup and hold of the placed partition at SS and FF, from the committed constraints
TIMING_STAGE ?= 3_place
TIMING_PATHS ?= 10
.PHONY: rq_plane-timing
rq_plane-timing:
	@for corner in SS FF; do \
	  TIMING_DATABASE=$(call results,rq_plane)/$(TIMING_STAGE).odb TIMING_CORNER=$$corner \
	  TIMING_SDC=$(PROJECT_ROOT)/constraints/rq_plane.func.sdc TIMING_PATHS=$(TIMING_PATHS) \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/rq_plane/timing_$(TIMING_STAGE)_$$corner.log \
	    $(PROJECT_ROOT)/flow/lib/report_timing.tcl >/dev/null || exit 1; \
	  grep "^timing" $(BUILD)/rq_plane/timing_$(TIMING_STAGE)_$$corner.log; \
	done

# Cell counts of the first synthesis and of the placed design
.PHONY: rq_plane-cells
rq_plane-cells:
	@for stage in 1_synth 3_place; do \
	  CELL_DATABASE=$(call results,rq_plane)/$$stage.odb \
	  openroad -exit -no_init -no_splash $(PROJECT_ROOT)/flow/lib/cell_count.tcl | grep -v "^OpenROAD\|^Features\|license"; \
	done

# Floorplan and scan targets, for the partition or the top
LEVEL ?= rq_plane
.PHONY: check-floorplan
check-floorplan:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/check_floorplan.py $(LEVEL) \
	  --odb $(call results,$(LEVEL))/3_place.odb \
	  --config $(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
	  --pin-order $(PROJECT_ROOT)/floorplan/pin_order.csv

# Partition abstract: LEF and one Liberty view per corner, each in its own session
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_DIR := $(BUILD)/rq_plane/abstract
.PHONY: rq_plane-abstract
rq_plane-abstract:
	mkdir -p $(ABSTRACT_DIR)
	rm -f $(ABSTRACT_DIR)/rq_plane.lef
	@for corner in SS FF TT; do \
	  ABSTRACT_DATABASE=$(call results,rq_plane)/$(ABSTRACT_SOURCE).odb \
	  ABSTRACT_DESIGN=rq_plane ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  ABSTRACT_SDC=$(PROJECT_ROOT)/constraints/rq_plane.func.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(ABSTRACT_DIR)/rq_plane_$$corner.log \
	    $(PROJECT_ROOT)/flow/lib/abstract.tcl >/dev/null || \
	  { tail -5 $(ABSTRACT_DIR)/rq_plane_$$corner.log; exit 1; }; \
	  grep "^wrote" $(ABSTRACT_DIR)/rq_plane_$$corner.log; \
	done

# Layout picture of the placed partition
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLANE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
.PHONY: rq_plane-image
rq_plane-image:
	$(call orfs,rq_plane,3_place.odb.def)
	QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd def_file=$(call results,rq_plane)/3_place.odb.def \
	  -rd image=$(BUILD)/rq_plane/rq_plane_place.png \
	  -rd lefs="$(PLANE_LEFS)" \
	  -r $(PROJECT_ROOT)/flow/lib/layout_image.py

.PHONY: rq_plane-clean
rq_plane-clean:
	rm -rf $(BUILD)/rq_plane/results $(BUILD)/rq_plane/logs $(BUILD)/rq_plane/objects $(BUILD)/rq_plane/reports

# Any other ORFS target of the partition (do-3_3_place_gp, clean_place, ...)
rq_plane-%:
	$(call orfs,rq_plane,$*)

# Top-level targets
-include $(PROJECT_ROOT)/flow/*.mk
