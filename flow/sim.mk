# Scan shift and four-state simulations, included by the root Makefile

SIM_OUT ?= $(BUILD)/sim

# Shift through every chain of one level's gate-level netlist. SCAN_STAGE=3_place
# writes the netlists from the placed databases, 6_final reads the flow's own.
SCAN_STAGE ?= 6_final
SCAN_ARGS ?=
.PHONY: scan-shift
scan-shift:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/scan_shift.py $(LEVEL) --stage $(SCAN_STAGE) \
	  --build $(BUILD) --out $(SIM_OUT) $(SCAN_ARGS)

# Control outputs of both levels after reset, on the RTL in Icarus
.PHONY: four-state
four-state:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/four_state.py --out $(SIM_OUT)/four_state
