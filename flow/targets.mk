# Design targets outside sign-off, and flat timing, included by the root Makefile

CHECKS_DIR ?= $(BUILD)/checks
TARGETS_STAGE ?= 6_final
UTILIZATION_STAGE ?= 2_floorplan
CHECK_TARGETS = $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/check_targets.py

# Every target, each run to its end; the make fails if any missed
.PHONY: check-targets
check-targets:
	@failed=""; \
	$(CHECK_TARGETS) vt --plane $(call results,rq_plane)/$(TARGETS_STAGE).odb \
	  --top $(call results,regent_rq)/$(TARGETS_STAGE).odb || failed="$$failed vt"; \
	$(CHECK_TARGETS) utilization --odb $(call results,rq_plane)/$(UTILIZATION_STAGE).odb || failed="$$failed utilization"; \
	$(CHECK_TARGETS) channels --odb $(call results,regent_rq)/$(TARGETS_STAGE).odb || failed="$$failed channels"; \
	$(CHECK_TARGETS) pin-order --odb $(call results,regent_rq)/$(TARGETS_STAGE).odb \
	  --pin-order $(PROJECT_ROOT)/floorplan/pin_order.csv || failed="$$failed pin-order"; \
	$(CHECK_TARGETS) ir --plane-report $(BUILD)/signoff/rq_plane/report.json \
	  --top-report $(BUILD)/signoff/regent_rq/report.json || failed="$$failed ir"; \
	$(MAKE) --no-print-directory port-clock || failed="$$failed port-clock"; \
	if [ -n "$$failed" ]; then echo "check-targets: failed:$$failed"; exit 1; fi; \
	echo "check-targets: all passed"

# Clock arrival at port registers of each routed level, one corner a session
PORT_CLOCK_STAGE ?= 6_final
PORT_CLOCK_LEVELS ?= rq_plane regent_rq
.PHONY: port-clock
port-clock:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for level in $(PORT_CLOCK_LEVELS); do \
	  database=$(BUILD)/$$level/results/asap7/$$level/base/$(PORT_CLOCK_STAGE).odb; \
	  spef=$${database%.odb}.spef; [ -f $$spef ] || spef=""; \
	  for corner in SS TT FF; do \
	    PORT_CLOCK_DATABASE=$$database PORT_CLOCK_CORNER=$$corner PORT_CLOCK_SPEF=$$spef \
	    PORT_CLOCK_SDC=$(PROJECT_ROOT)/constraints/$$level.func.sdc PLANE_ABSTRACT=$(BUILD)/rq_plane/abstract \
	    openroad -exit -no_init -threads $(NUM_CORES) -log $(CHECKS_DIR)/port_clock_$${level}_$$corner.log \
	      $(PROJECT_ROOT)/flow/lib/port_clock.tcl >/dev/null || status=1; \
	    grep -E "^(PASS|FAIL|INFO|port_clock)" $(CHECKS_DIR)/port_clock_$${level}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Flat timing across both levels in four contexts. From a placed stage, the
# netlists and parasitics are written from the databases and the wires are estimated.
FLAT_STAGE ?= 6_final
FLAT_DIR := $(CHECKS_DIR)/flat_$(FLAT_STAGE)
ifeq ($(FLAT_STAGE),6_final)
FLAT_VIEWS = $(call results,$(1))/6_final
FLAT_PARASITICS = extracted
else
FLAT_VIEWS = $(FLAT_DIR)/views/$(FLAT_STAGE)_$(1)
FLAT_PARASITICS = estimated from placement at $(FLAT_STAGE)
endif
FLAT_CLOCK_TREE = $(if $(filter 1_% 2_% 3_%,$(FLAT_STAGE)),0,1)

.PHONY: flat-views flat-timing
flat-views:
ifneq ($(FLAT_STAGE),6_final)
	@mkdir -p $(FLAT_DIR)/views
	@for level in rq_plane regent_rq; do \
	  VIEWS_DATABASE=$(BUILD)/$$level/results/asap7/$$level/base/$(FLAT_STAGE).odb VIEWS_DIR=$(FLAT_DIR)/views \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(FLAT_DIR)/views/$$level.log \
	    $(PROJECT_ROOT)/flow/lib/placed_views.tcl >/dev/null || { tail -3 $(FLAT_DIR)/views/$$level.log; exit 1; }; \
	  grep "^wrote" $(FLAT_DIR)/views/$$level.log; \
	done
endif

flat-timing: flat-views
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT_DIR=$(FLAT_DIR) \
	    FLAT_TOP_NETLIST=$(call FLAT_VIEWS,regent_rq).v FLAT_TOP_SPEF=$(call FLAT_VIEWS,regent_rq).spef \
	    FLAT_PLANE_NETLIST=$(call FLAT_VIEWS,rq_plane).v FLAT_PLANE_SPEF=$(call FLAT_VIEWS,rq_plane).spef \
	    FLAT_SDC=$(PROJECT_ROOT)/constraints/regent_rq.$$mode.sdc FLAT_PARASITICS="$(FLAT_PARASITICS)" FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	    sta -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/lib/flat_timing.tcl \
	      >$(FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|flat)" $(FLAT_DIR)/flat_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status
