# Protocol models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300
BUILD ?= ../build/model

RUNS = messages messages_resets pipeline pipeline_eager

.PHONY: model $(RUNS)

model: $(RUNS)
	@echo "model: all runs passed"

# Configurations of each model. The edits change constants only.
messages: SOURCE = murphi/plane_messages.m
messages: EDIT =

messages_resets: SOURCE = murphi/plane_messages.m
messages_resets: EDIT = -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 2;/' \
                        -e 's/^  LOSSES: 1;/  LOSSES: 0;/' \
                        -e 's/^  CORRUPTIONS: 1;/  CORRUPTIONS: 0;/' \
                        -e 's/^  STOPS: 1;/  STOPS: 0;/'

pipeline: SOURCE = murphi/top_pipeline.m
pipeline: EDIT =

pipeline_eager: SOURCE = murphi/top_pipeline.m
pipeline_eager: EDIT = -e 's/^  EAGER: 0;/  EAGER: 1;/'

# Generate, compile and run one verifier. A missing tool, an edit that
# matches nothing, a time-out or any error fails the run.
$(RUNS):
	@command -v $(RUMUR) >/dev/null || { echo "$@: FAIL, rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@sed -e '' $(EDIT) $(SOURCE) > $(BUILD)/$@.m
	@if [ -n "$(strip $(EDIT))" ] && cmp -s $(SOURCE) $(BUILD)/$@.m; then \
	  echo "$@: FAIL, the configuration edit matched nothing"; exit 1; fi
	@echo "$@: generating the verifier from $(SOURCE)"
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck \
	  --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "$@: checking, at most $(LIMIT) s"
	@status=0; timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$@.log | tr -s ' \t' ' '); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: PASS,$$summary"; \
	elif [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, time-out after $(LIMIT) s (log in $(BUILD)/$@.log)"; exit 1; \
	else \
	  grep -A2 'error trace for' $(BUILD)/$@.log | sed -n 3p; \
	  echo "$@: FAIL,$$summary (trace in $(BUILD)/$@.log)"; exit 1; \
	fi
