# regent_rq ECO and the check of its result, included by the root Makefile

TOP_ECO_FIGURES := $(BUILD)/regent_rq/eco

.PHONY: regent_rq-eco-checked regent_rq-eco-start regent_rq-eco-check
regent_rq-eco-checked: regent_rq-eco-start
	$(MAKE) --no-print-directory regent_rq-eco
	$(MAKE) --no-print-directory regent_rq-eco-check

# Timing, slew and capacitance of the final views at each corner, one corner a session
define eco_figures
	mkdir -p $(TOP_ECO_FIGURES)
	rm -f $(TOP_ECO_FIGURES)/$(1)_*.txt
	@pids=""; for corner in SS TT FF; do \
	  ECO_FIGURES_DATABASE=$(TOP_ECO_RESULTS)/6_final.odb ECO_FIGURES_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	  ECO_FIGURES_CORNER=$$corner ECO_FIGURES_OUTPUT=$(TOP_ECO_FIGURES)/$(1)_$$corner.txt \
	  ECO_SDC=$(PROJECT_ROOT)/constraints/regent_rq.func.sdc $(TOP_ENV) \
	  openroad -exit -no_init -threads 4 -log $(TOP_ECO_FIGURES)/$(1)_$$corner.log \
	    $(PROJECT_ROOT)/flow/regent_rq/eco_figures.tcl >/dev/null & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E "^(FAIL|Error|\\[ERROR)" $(TOP_ECO_FIGURES)/$(1)_*.log; exit $$status
endef

# Figures of the routed views before the ECO edits them
regent_rq-eco-start:
	$(call eco_figures,start)

# The ECO fails where setup, hold, slew or capacitance at any corner is worse than in the routed views
regent_rq-eco-check:
	$(call eco_figures,result)
	python3 $(PROJECT_ROOT)/scripts/eco_check.py $(TOP_ECO_FIGURES) >$(TOP_ECO_FIGURES)/check.txt; \
	  status=$$?; cat $(TOP_ECO_FIGURES)/check.txt; exit $$status
