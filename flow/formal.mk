# Proofs of the two states that the partition's and the top's surviving mutants need, outside CI

FORMAL_BUILD := $(BUILD)/formal

# Each proof must pass. window_free drops the sprayer's allocation rule, and its induction must then
# fail, which shows that the window proof rests on that rule.
.PHONY: formal
formal:
	@mkdir -p $(FORMAL_BUILD)
	@status=0; \
	for proof in sequence window; do \
	  if (cd $(PROJECT_ROOT)/formal && sby -f -d $(FORMAL_BUILD)/$$proof $$proof.sby) >$(FORMAL_BUILD)/$$proof.log 2>&1; then \
	    echo "PASS  $$proof"; else echo "FAIL  $$proof (see $(FORMAL_BUILD)/$$proof.log)"; status=1; fi; \
	done; \
	if (cd $(PROJECT_ROOT)/formal && sby -f -d $(FORMAL_BUILD)/window_free window_free.sby) >$(FORMAL_BUILD)/window_free.log 2>&1; then \
	  echo "FAIL  window_free passed without the allocation rule"; status=1; \
	else \
	  grep -qE "DONE \((FAIL|UNKNOWN)" $(FORMAL_BUILD)/window_free.log && echo "PASS  window_free is not proved without the allocation rule" || \
	  { echo "FAIL  window_free did not run (see $(FORMAL_BUILD)/window_free.log)"; status=1; }; \
	fi; \
	exit $$status

# Reach a full sequence FIFO within 140 cycles, so that the sequence proof is not empty (about 17 minutes)
.PHONY: formal-cover
formal-cover:
	@mkdir -p $(FORMAL_BUILD)
	@if (cd $(PROJECT_ROOT)/formal && sby -f -d $(FORMAL_BUILD)/sequence_cover sequence_cover.sby) >$(FORMAL_BUILD)/sequence_cover.log 2>&1; then \
	  echo "PASS  sequence_cover"; else echo "FAIL  sequence_cover (see $(FORMAL_BUILD)/sequence_cover.log)"; exit 1; fi
