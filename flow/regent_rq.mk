# regent_rq targets, included by the root Makefile

TOP_FLOW := $(PROJECT_ROOT)/flow/regent_rq
TOP_BUILD := $(BUILD)/regent_rq
PLANE_ABSTRACT_FILES := $(addprefix $(BUILD)/rq_plane/abstract/,rq_plane.lef rq_plane_SS.lib rq_plane_FF.lib rq_plane_SS.clock)

# Environment of the top's own scripts
TOP_ENV = TOP_DIR=$(TOP_FLOW) FLOW_LIB=$(PROJECT_ROOT)/flow/lib PLANE_ABSTRACT=$(BUILD)/rq_plane/abstract

.PHONY: regent_rq-abstract-present
regent_rq-abstract-present:
	@for file in $(PLANE_ABSTRACT_FILES); do \
	  if [ ! -f $$file ]; then echo "missing $$file: run make rq_plane-abstract first"; exit 1; fi; \
	done

# Top stages
.PHONY: regent_rq-synth regent_rq-floorplan regent_rq-cts regent_rq-route regent_rq-finish
regent_rq-synth: regent_rq-abstract-present
	$(call orfs,regent_rq,synth)
regent_rq-floorplan: regent_rq-abstract-present
	$(call orfs,regent_rq,floorplan)
regent_rq-cts: regent_rq-abstract-present
	$(call orfs,regent_rq,cts)
regent_rq-route: regent_rq-abstract-present
	$(call orfs,regent_rq,route)
regent_rq-finish: regent_rq-abstract-present
	$(call orfs,regent_rq,finish)

# Synthesis at the smallest slot count, in a variant beside the main build
.PHONY: regent_rq-synth-64
regent_rq-synth-64: regent_rq-abstract-present
	$(call orfs,regent_rq,synth FLOW_VARIANT=slots64 SLOTS=64)

# Placement, then the checks that CI relies on
.PHONY: regent_rq-place regent_rq-checks
regent_rq-place: regent_rq-abstract-present
	$(call orfs,regent_rq,place)
	$(MAKE) --no-print-directory regent_rq-checks
regent_rq-checks:
	for mode in func shift; do \
	  $(TOP_ENV) CHECK_DATABASE=$(call results,regent_rq)/3_place.odb CHECK_MODE=$$mode \
	  CHECK_SDC=$(PROJECT_ROOT)/constraints/regent_rq.$$mode.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(TOP_BUILD)/check_place_$$mode.log \
	    $(TOP_FLOW)/check_place.tcl || exit 1; \
	done

# Cell counts of the first synthesis (both slot counts) and of the placed design
.PHONY: regent_rq-cells
regent_rq-cells:
	for database in $(call results,regent_rq)/1_synth.odb \
	    $(TOP_BUILD)/results/asap7/regent_rq/slots64/1_synth.odb \
	    $(call results,regent_rq)/3_place.odb; do \
	  if [ -f $$database ]; then \
	    CELL_DATABASE=$$database openroad -exit -no_init $(PROJECT_ROOT)/flow/lib/cell_count.tcl || exit 1; \
	  fi; \
	done

# Placed timing at the slow and fast corners
# TOP_TIMING_STAGE names the database; at 5_1_grt the global route's guides give the parasitics
TOP_TIMING_STAGE ?= 3_place
TOP_TIMING_GUIDES = $(if $(filter 5_1_grt,$(TOP_TIMING_STAGE)),$(call results,regent_rq)/route.guide)
.PHONY: regent_rq-timing
regent_rq-timing:
	for corner in SS FF; do \
	  $(TOP_ENV) TIMING_DATABASE=$(call results,regent_rq)/$(TOP_TIMING_STAGE).odb TIMING_CORNER=$$corner TIMING_PATHS=10 \
	  TIMING_SDC=$(PROJECT_ROOT)/constraints/regent_rq.func.sdc TIMING_GUIDES=$(TOP_TIMING_GUIDES) \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(TOP_BUILD)/timing_$(TOP_TIMING_STAGE)_$$corner.log \
	    $(TOP_FLOW)/report_timing.tcl || exit 1; \
	  grep "^timing" $(TOP_BUILD)/timing_$(TOP_TIMING_STAGE)_$$corner.log; \
	done

# Global route of the placed design, with overflow by layer and by region
GROUTE_ITERATIONS ?= 8
GROUTE_ADJUSTMENTS ?=
GROUTE_STAGE ?= 3_place
GROUTE_DIR ?= $(TOP_BUILD)/groute
.PHONY: regent_rq-groute
regent_rq-groute:
	$(TOP_ENV) GROUTE_DATABASE=$(call results,regent_rq)/$(GROUTE_STAGE).odb GROUTE_DIR=$(GROUTE_DIR) \
	GROUTE_ITERATIONS=$(GROUTE_ITERATIONS) GROUTE_ADJUSTMENTS="$(GROUTE_ADJUSTMENTS)" \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(GROUTE_DIR).log $(TOP_FLOW)/groute.tcl

# Overflow by region of the last global route, without routing again
.PHONY: regent_rq-congestion
regent_rq-congestion:
	$(TOP_ENV) GROUTE_DATABASE=$(call results,regent_rq)/3_place.odb GROUTE_DIR=$(TOP_BUILD)/groute \
	openroad -exit -no_init -log $(TOP_BUILD)/congestion.log $(TOP_FLOW)/congestion_regions.tcl

# Bump model for static IR: source points for the signoff configuration
.PHONY: regent_rq-sources
regent_rq-sources:
	$(TOP_ENV) SOURCES_DATABASE=$(call results,regent_rq)/2_floorplan.odb SOURCES_FILE=$(PROJECT_ROOT)/signoff/regent_rq.sources.toml \
	openroad -exit -no_init -log $(TOP_BUILD)/power_sources.log $(TOP_FLOW)/bump_sources.tcl

# Static IR estimate of a placed database by the flow's own analyze_power_grid, one session a net.
# IR_STAGE or IR_DATABASE names the database, and the stage's SDC beside it gives the constraints.
IR_STAGE ?= 3_place
IR_DATABASE ?= $(call results,regent_rq)/$(IR_STAGE).odb
IR_SDC ?= $(basename $(IR_DATABASE)).sdc
IR_SOURCES ?= $(PROJECT_ROOT)/signoff/regent_rq.sources.toml
IR_ABSTRACT ?= $(BUILD)/rq_plane/abstract
IR_DIR ?= $(TOP_BUILD)/ir_estimate
.PHONY: regent_rq-ir-estimate
regent_rq-ir-estimate:
	@mkdir -p $(IR_DIR)
	@for net in VDD VSS; do \
	  log=$(IR_DIR)/ir_$$net.log; \
	  echo "ir_estimate: $$net on $(IR_DATABASE), log $$log"; \
	  $(TOP_ENV) PLANE_ABSTRACT=$(IR_ABSTRACT) IR_DATABASE=$(IR_DATABASE) IR_SDC=$(IR_SDC) IR_NET=$$net \
	  IR_SOURCES=$(IR_SOURCES) IR_DIR=$(IR_DIR) \
	  openroad -exit -no_init -threads 2 -log $$log $(TOP_FLOW)/ir_estimate.tcl >/dev/null || \
	  { grep -E "^(FAIL|\[ERROR|Error)" $$log; echo "ir $$net: FAIL, see $$log"; exit 1; }; \
	  grep "^ir $$net[: ]" $$log | grep -v "^ir $$net power"; \
	  if [ $$(grep -c "^ir $$net: worst" $$log) -ne 1 ] || [ $$(grep -c "^ir $$net region" $$log) -ne 4 ]; then \
	    echo "ir $$net: FAIL, summary or region lines missing in $$log"; exit 1; \
	  fi; \
	done

# Layout pictures of the placed and the routed top
.PHONY: regent_rq-image regent_rq-route-image
regent_rq-image:
	$(TOP_ENV) IMAGE_DATABASE=$(call results,regent_rq)/3_place.odb IMAGE_FILE=$(TOP_BUILD)/regent_rq_place.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(TOP_FLOW)/image.tcl
regent_rq-route-image:
	$(TOP_ENV) IMAGE_DATABASE=$(call results,regent_rq)/6_final.odb IMAGE_FILE=$(TOP_BUILD)/regent_rq_route.png IMAGE_WIRES=1 IMAGE_WIDTH=700 \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 1 $(TOP_FLOW)/image.tcl

.PHONY: regent_rq-clean
regent_rq-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports

# Any other ORFS target of the top (do-3_3_place_gp, clean_place, ...)
regent_rq-%: regent_rq-abstract-present
	$(call orfs,regent_rq,$*)

# Placed top with the overflowing gcells of the last global route over it
TOP_LEFS := $(PLANE_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BUILD)/rq_plane/abstract/rq_plane.lef
.PHONY: regent_rq-congestion-image
regent_rq-congestion-image:
	$(call orfs,regent_rq,3_place.odb.def)
	QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd def_file=$(call results,regent_rq)/3_place.odb.def \
	  -rd image=$(TOP_BUILD)/regent_rq_congestion.png \
	  -rd lefs="$(TOP_LEFS)" \
	  -rd congestion=$(TOP_BUILD)/groute/congestion.rpt \
	  -r $(PROJECT_ROOT)/flow/lib/layout_image.py

# Detour report: nets whose routed or guided length exceeds three times their pins' half perimeter.
# Scan and ring chain nets may detour, since they follow the chain order rather than the data.
DETOUR_STAGE ?= 5_1_grt
.PHONY: regent_rq-detour
regent_rq-detour:
	DETOUR_DATABASE=$(call results,regent_rq)/$(DETOUR_STAGE).odb \
	DETOUR_REPORT=$(TOP_BUILD)/detour_$(DETOUR_STAGE).csv DETOUR_EXEMPT="*scan* ring_*" \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(TOP_BUILD)/detour_$(DETOUR_STAGE).log \
	  $(PROJECT_ROOT)/flow/lib/detour_report.tcl >/dev/null || \
	  { grep -E "^(detour|FAIL)" $(TOP_BUILD)/detour_$(DETOUR_STAGE).log; exit 1; }
	grep -E "^(detour|PASS)" $(TOP_BUILD)/detour_$(DETOUR_STAGE).log
