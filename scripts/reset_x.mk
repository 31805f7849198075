# ------------------------------------------------------------------
# reset_x.mk : four-state reset check of the routed netlists
# ------------------------------------------------------------------

# The netlists are read as they lie and never rebuilt from here. Another
# top netlist is checked with RESET_X_TOP and RESET_X_OUT set on the command
# line.
PYTHON ?= python3

RESET_X_TOP   ?= $(TOP_DIR)/final/mfsr.v
RESET_X_LANE  ?= $(BUILD)/pnr/lane/final/mfsr_lane.v
RESET_X_OUT   ?= $(BUILD)/reset_x_gates$(if $(filter compact,$(TOP_LEVEL)),_compact)
RESET_X_FAILS := $(BUILD)/reset_x_gates_fails

.PHONY: reset-x-gates check-reset-x-gates-fails

reset-x-gates:
	tools/reset_x_gates.sh $(RESET_X_TOP) $(RESET_X_LANE) $(RESET_X_OUT)

# The copy of the top loses the reset of the m_axis_tvalid flop. The
# testbench holds m_axis_tready low, so that flop keeps its unknown start
# value, and the check must end on a miss at that output.
check-reset-x-gates-fails:
	@rm -rf $(RESET_X_FAILS)
	@mkdir -p $(RESET_X_FAILS)
	$(PYTHON) tests/reset_x/drop_reset.py $(RESET_X_TOP) $(RESET_X_FAILS)/mfsr.v m_axis_tvalid
	@if tools/reset_x_gates.sh $(RESET_X_FAILS)/mfsr.v $(RESET_X_LANE) $(RESET_X_FAILS)/run \
	    > $(RESET_X_FAILS)/check.log 2>&1; then \
	  echo "check-reset-x-gates-fails: the top without the m_axis_tvalid reset was not refused"; exit 1; fi
	@grep -q "^START control outputs and [1-9][0-9]* SRAMs unknown" $(RESET_X_FAILS)/run/run.log && \
	  grep -q "^RESET X GATES FAIL: exit 1," $(RESET_X_FAILS)/check.log && \
	  grep -Eq "^MISS .*: unknown control output at .* tvalid x " $(RESET_X_FAILS)/check.log || \
	  { echo "check-reset-x-gates-fails: the check failed without the expected miss"; \
	    cat $(RESET_X_FAILS)/check.log; exit 1; }
	@grep -m 1 "^MISS" $(RESET_X_FAILS)/check.log
	@echo "check-reset-x-gates-fails: the top without the m_axis_tvalid reset was refused"
