# Full rebuild, sign-off and hand-off views, outside CI

SIGNOFF_CORES ?= 8

# Rebuild both levels to GDS from the committed files, then run the sign-off
# command at both levels and the project's own checks. Every step runs, and
# the last line counts the steps that failed.
.PHONY: signoff
signoff:
	bash $(PROJECT_ROOT)/scripts/signoff.sh

# Hand-off views of the partition, the top and the flat design, from each level's final database
HANDOFF ?= $(BUILD)/handoff
HANDOFF_PLANE_RESULTS ?= $(call results,rq_plane)
HANDOFF_TOP_RESULTS ?= $(call results,regent_rq)
HANDOFF_MODES := func shift
HANDOFF_LOGS = $(HANDOFF)/logs

.PHONY: handoff handoff-inputs handoff-abstract handoff-gds handoff-netlists handoff-sdc
handoff: handoff-abstract handoff-gds handoff-netlists handoff-sdc
	cp $(PROJECT_ROOT)/floorplan/pin_order.csv $(HANDOFF)/regent_rq/
	@ls -l $(HANDOFF)/rq_plane $(HANDOFF)/regent_rq $(HANDOFF)/flat

# Every final view of both levels, written after its database, then empty hand-off folders
handoff-inputs:
	@for stem in $(HANDOFF_PLANE_RESULTS)/6_final $(HANDOFF_TOP_RESULTS)/6_final; do \
	  for view in odb gds v spef; do \
	    test -f $$stem.$$view || { echo "handoff: FAIL no $$stem.$$view"; exit 1; }; \
	  done; \
	  for view in gds v spef; do \
	    test ! $$stem.$$view -ot $$stem.odb || { echo "handoff: FAIL $$stem.$$view is older than its database"; exit 1; }; \
	  done; \
	done
	rm -rf $(HANDOFF)/rq_plane $(HANDOFF)/regent_rq $(HANDOFF)/flat $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/rq_plane $(HANDOFF)/regent_rq $(HANDOFF)/flat $(HANDOFF_LOGS)

# Partition abstract: the LEF, and a Liberty view for each mode and corner, each in its own session.
# Each mode's libraries get names of their own, so that both modes can be loaded together.
handoff-abstract: handoff-inputs
	@for mode in $(HANDOFF_MODES); do \
	  for corner in SS TT FF; do \
	    log=$(HANDOFF_LOGS)/abstract_$${mode}_$$corner.log; \
	    ABSTRACT_DATABASE=$(HANDOFF_PLANE_RESULTS)/6_final.odb ABSTRACT_DESIGN=rq_plane ABSTRACT_CORNER=$$corner \
	    ABSTRACT_SDC=$(PROJECT_ROOT)/constraints/rq_plane.$$mode.sdc ABSTRACT_DIR=$(HANDOFF)/rq_plane \
	    openroad -exit -no_init -threads $(NUM_CORES) -log $$log $(PROJECT_ROOT)/flow/lib/abstract.tcl >/dev/null && \
	    sed "1s/^library (rq_plane_/library (rq_plane_$${mode}_/" $(HANDOFF)/rq_plane/rq_plane_$$corner.lib \
	      >$(HANDOFF)/rq_plane/rq_plane_$${mode}_$$corner.lib && \
	    rm $(HANDOFF)/rq_plane/rq_plane_$$corner.lib && \
	    mv $(HANDOFF)/rq_plane/rq_plane_$$corner.clock $(HANDOFF)/rq_plane/rq_plane_$${mode}_$$corner.clock || \
	    { echo "handoff: FAIL no $$mode $$corner Liberty view of rq_plane (see $$log)"; exit 1; }; \
	    echo "handoff: wrote rq_plane_$${mode}_$$corner.lib"; \
	  done; \
	done
	@test -f $(HANDOFF)/rq_plane/rq_plane.lef || { echo "handoff: FAIL no LEF of rq_plane"; exit 1; }

# GDS of the partition, of the top with its partition cell empty, and of the flat design, whose
# partitions and macros are counted against the netlists
handoff-gds: handoff-inputs
	cp $(HANDOFF_PLANE_RESULTS)/6_final.gds $(HANDOFF)/rq_plane/rq_plane.gds
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/handoff_gds.py \
	  --top-gds $(HANDOFF_TOP_RESULTS)/6_final.gds --partition-gds $(HANDOFF_PLANE_RESULTS)/6_final.gds \
	  --top-netlist $(HANDOFF_TOP_RESULTS)/6_final.v --partition-netlist $(HANDOFF_PLANE_RESULTS)/6_final.v \
	  --top-out $(HANDOFF)/regent_rq/regent_rq.gds --flat-out $(HANDOFF)/flat/regent_rq_flat.gds

# Netlists and SPEF. The flat netlist is the top's with the partition's module after it. The
# platform's extraction rules hold one corner, so each level has one SPEF.
handoff-netlists: handoff-inputs
	cp $(HANDOFF_PLANE_RESULTS)/6_final.v $(HANDOFF)/rq_plane/rq_plane.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/regent_rq/regent_rq.v
	cat $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_PLANE_RESULTS)/6_final.v >$(HANDOFF)/flat/regent_rq_flat.v
	cp $(HANDOFF_PLANE_RESULTS)/6_final.spef $(HANDOFF)/rq_plane/rq_plane_nominal.spef
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF)/regent_rq/regent_rq_nominal.spef

# Constraints of each level and mode, with the values that they measure on these views written out
handoff-sdc: handoff-abstract handoff-netlists
	@for mode in $(HANDOFF_MODES); do \
	  for level in rq_plane regent_rq flat; do \
	    log=$(HANDOFF_LOGS)/sdc_$${level}_$$mode.log; \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode \
	    sta -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/lib/handoff_sdc.tcl >$$log 2>&1; \
	    grep "^handoff sdc: wrote" $$log || \
	    { grep "FAIL\|Error" $$log; echo "handoff: FAIL no $$mode SDC of $$level (see $$log)"; exit 1; }; \
	  done; \
	done
