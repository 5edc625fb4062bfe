# Full rebuild, sign-off and hand-off views, outside CI

SIGNOFF_CORES ?= 8
HANDOFF := $(BUILD)/handoff

# Rebuild both levels to GDS from the committed files, then run the sign-off
# command at both levels and the project's own checks. Every step runs, and
# the last line counts the steps that failed.
.PHONY: signoff
signoff:
	bash $(PROJECT_ROOT)/scripts/signoff.sh

# Hand-off views of both levels
.PHONY: handoff
handoff:
	mkdir -p $(HANDOFF)/rq_plane $(HANDOFF)/regent_rq
	for file in 6_final.gds 6_final.v 6_final.spef 6_final.odb; do \
	  test -f $(call results,rq_plane)/$$file || { echo "missing rq_plane $$file"; exit 1; }; \
	  cp $(call results,rq_plane)/$$file $(HANDOFF)/rq_plane/rq_plane.$${file#6_final.}; \
	  test -f $(call results,regent_rq)/$$file || { echo "missing regent_rq $$file"; exit 1; }; \
	  cp $(call results,regent_rq)/$$file $(HANDOFF)/regent_rq/regent_rq.$${file#6_final.}; \
	done
	cp $(BUILD)/rq_plane/abstract/rq_plane.lef $(BUILD)/rq_plane/abstract/rq_plane_*.lib $(HANDOFF)/rq_plane/
	cp $(PROJECT_ROOT)/constraints/rq_plane.*.sdc $(HANDOFF)/rq_plane/
	cp $(PROJECT_ROOT)/constraints/regent_rq.*.sdc $(PROJECT_ROOT)/floorplan/pin_order.csv $(HANDOFF)/regent_rq/
	@ls -l $(HANDOFF)/rq_plane $(HANDOFF)/regent_rq
