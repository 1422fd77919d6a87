# FOUR-STATE SIMULATION
# The testbench runs on the RTL in Poppy, and tests/x_monitor.sv fails a run in which a control output is
# unknown after reset.
FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_RUNS = "+test=training" "+test=resets +seed=6"

.PHONY: four-state four-state-cases

four-state:
	tools/four_state.sh $(FOUR_STATE_DIR)/rtl . $(FOUR_STATE_RUNS)

# An RTL copy whose APB error flop has no reset must fail.
four-state-cases:
	rm -rf $(FOUR_STATE_DIR)/unreset_pslverr && mkdir -p $(FOUR_STATE_DIR)/unreset_pslverr/design
	cp -r rtl $(FOUR_STATE_DIR)/unreset_pslverr/design/
	patch -s -d $(FOUR_STATE_DIR)/unreset_pslverr/design -p1 < tests/cases/four_state/unreset_pslverr.patch
	$(expect_fail) "unknown APB output" -- tools/four_state.sh $(FOUR_STATE_DIR)/unreset_pslverr \
	    $(FOUR_STATE_DIR)/unreset_pslverr/design "+test=training"
