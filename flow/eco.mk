# rq_plane ECO on the routed partition, included by the root Makefile

ECO_RESULTS := $(call results,rq_plane)
ECO_LOGS := $(BUILD)/rq_plane/logs/asap7/rq_plane/base

# The ECO's own lines are shown as it runs, and its exit status is kept
rq_plane-eco-edit: SHELL := /bin/bash
rq_plane-eco-edit: .SHELLFLAGS := -o pipefail -c

# Edit and check the routed database, then write its final views again
.PHONY: rq_plane-eco rq_plane-eco-edit rq_plane-eco-finish rq_plane-eco-port-clock
rq_plane-eco: rq_plane-eco-edit
	$(MAKE) --no-print-directory rq_plane-eco-finish
	$(MAKE) --no-print-directory rq_plane-eco-port-clock

rq_plane-eco-edit:
	mkdir -p $(ECO_LOGS)
	ECO_SOURCE=$(ECO_RESULTS) ECO_RESULTS=$(ECO_RESULTS) \
	ECO_SDC=$(PROJECT_ROOT)/constraints/rq_plane.func.sdc \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(ECO_LOGS)/6_0_eco.log \
	  $(PROJECT_ROOT)/flow/rq_plane/eco.tcl | grep --line-buffered -E "^(eco|PASS|FAIL|Error|\\[ERROR)"

# Final report, netlist, parasitics and GDS again, from the edited fill stage
rq_plane-eco-finish:
	$(call orfs,rq_plane,do-6_report do-gds)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Port register clocks of the new final database, one corner a session
rq_plane-eco-port-clock:
	@status=0; \
	for corner in SS TT FF; do \
	  PORT_CLOCK_DATABASE=$(ECO_RESULTS)/6_final.odb PORT_CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
	  PORT_CLOCK_CORNER=$$corner PORT_CLOCK_SDC=$(PROJECT_ROOT)/constraints/rq_plane.func.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) -log $(ECO_LOGS)/port_clock_$$corner.log \
	    $(PROJECT_ROOT)/flow/lib/port_clock.tcl >/dev/null || status=1; \
	  grep -E "^(PASS|FAIL|INFO|port_clock)" $(ECO_LOGS)/port_clock_$$corner.log || status=1; \
	done; \
	exit $$status

# regent_rq timing ECO on the routed top, then its final views again
TOP_ECO_RESULTS := $(call results,regent_rq)
TOP_ECO_LOGS := $(BUILD)/regent_rq/logs/asap7/regent_rq/base

regent_rq-eco-edit: SHELL := /bin/bash
regent_rq-eco-edit: .SHELLFLAGS := -o pipefail -c

.PHONY: regent_rq-eco regent_rq-eco-edit regent_rq-eco-finish
regent_rq-eco: regent_rq-eco-edit
	$(MAKE) --no-print-directory regent_rq-eco-finish

regent_rq-eco-edit:
	mkdir -p $(TOP_ECO_LOGS)
	rm -f $(TOP_ECO_RESULTS)/6_0_eco.edited
	ECO_SOURCE=$(TOP_ECO_RESULTS) ECO_RESULTS=$(TOP_ECO_RESULTS) \
	ECO_SDC=$(PROJECT_ROOT)/constraints/regent_rq.func.sdc FLOW_SCAN_FREE=1 \
	PLANE_ABSTRACT=$(BUILD)/rq_plane/abstract \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(TOP_ECO_LOGS)/6_0_eco.log \
	  $(PROJECT_ROOT)/flow/regent_rq/eco.tcl | grep --line-buffered -E "^(eco|PASS|FAIL|Error|\\[ERROR)"

# The edit writes nothing, and no marker, when the routed database meets its margins; the views are then current
regent_rq-eco-finish:
	if [ -f $(TOP_ECO_RESULTS)/6_0_eco.edited ]; then \
	  $(call orfs,regent_rq,do-6_report do-gds) && \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc; \
	fi
