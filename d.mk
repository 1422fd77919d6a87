# REVISION D
# Revision D is C's RTL with spare cells, so its sources, synthesis, bench and four-state check are C's.

.PHONY: d-scan-shift d-added-flops d-spare-leaves d-routed-checks d-hold-endpoints d-exceptions d-equivalence \
    d-cases

# OWN CHECKS
# The chains are traced on D's routed DEF, through the spare flops, and their lengths held to the chain
# listing of D's scan stage. The spare flop count is the ECO's own list: the lines that its spare stage logs
# for each flop that it makes. A missing log leaves the count empty, and the checks then stop.
D_SCAN_DIR ?= build/scan_d
D_SPARE_FLOPS ?= $(shell grep -c '^spare flop spare_' $(ECO_D_LOG_DIR)/spares.log)
ECO_D_FINAL ?= $(ECO_D_DIR)/final

d-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(D_SCAN_DIR) SCAN_STAGE=$(ECO_D_FINAL) \
	    SCAN_STITCH_LOG=$(ECO_D_LOG_DIR)/scan.log
	$(MAKE) --no-print-directory d-added-flops d-spare-leaves

# Every flop that D added is a spare scan flop in one of the traced chains.
d-added-flops:
	python3 scripts/added_flops.py $(ECO_D_BASE_DIR)/final.def $(ECO_D_FINAL).def $(D_SCAN_DIR)/placed/chains.txt \
	    --count $(D_SPARE_FLOPS)

# Each spare flop's leaf, and the buffers from it to the clock port.
d-spare-leaves:
	python3 scripts/spare_leaves.py $(ECO_D_FINAL).def --count $(D_SPARE_FLOPS)

d-routed-checks:
	$(MAKE) --no-print-directory routed-checks ROUTED_DEF=$(ECO_D_FINAL).def

d-hold-endpoints:
	$(MAKE) --no-print-directory hold-endpoints HOLD_RUN=build/signoff/uop_cache_d HOLD_DB=$(ECO_D_FINAL).odb \
	    HOLD_SUFFIX=_b

d-exceptions:
	$(MAKE) --no-print-directory exceptions EXCEPTIONS_DB=$(ECO_D_FINAL).odb EXCEPTIONS_DIR=build/exceptions_d \
	    EXCEPTIONS_SUFFIX=_b

# D's routed netlist against the synthesized netlist of C's RTL, which D keeps.
D_EQUIVALENCE_DIR ?= build/equivalence_d
d-equivalence: c-synth
	$(MAKE) --no-print-directory equivalence DESIGN_FILE=design_c.json EQUIVALENCE_FLOW_DIR=$(C_DIR) \
	    EQUIVALENCE_DIR=$(D_EQUIVALENCE_DIR) EQUIVALENCE_DB=$(ECO_D_FINAL).odb EQUIVALENCE_REFERENCE=$(C_DIR)/synth.v

# The leaf check must fail on a copy of D's DEF with a spare flop moved behind a checkpoint entry's clock
# gate, and the allowance on C against B, where cells of the base moved.
D_CASES_DIR = $(D_SCAN_DIR)/cases
d-cases:
	mkdir -p $(D_CASES_DIR)
	python3 tests/cases/spares/gated_leaf.py $(ECO_D_FINAL).def $(D_CASES_DIR)/gated_leaf.def
	$(expect_fail) "behind u_checkpoint_queue" -- python3 scripts/spare_leaves.py $(D_CASES_DIR)/gated_leaf.def \
	    --count $(D_SPARE_FLOPS)
	$(expect_fail) "FAIL places" -- python3 scripts/eco_allowance.py $(C_BASE_DEF) $(ECO_C_FINAL).def --no-moves

# LEAF ARRIVALS
# The clock arrival at each existing sink of the leaves that took a spare flop, on C's and on D's sign-off
# parasitics, for the run record.
D_LEAF_DIR ?= build/leaf_shift_d
D_LEAVES = $(shell python3 scripts/spare_leaves.py $(ECO_D_FINAL).def --count $(D_SPARE_FLOPS) | awk '$$1 ~ /^spare_/ { print $$2 }')
leaf_arrival = LEAF_DB=$(1)/final.odb LEAF_SPEF_DIR=$(2) LEAF_NETS="$(D_LEAVES)" BUILD_DIR=$(1) ECO_DIR=$(1) \
    $(LAYOUT) scripts/leaf_arrival.tcl > $(D_LEAF_DIR)/$(3).log 2>&1

.PHONY: d-leaf-shift
d-leaf-shift:
	mkdir -p $(D_LEAF_DIR)
	$(call leaf_arrival,$(ECO_D_BASE_DIR),build/signoff/uop_cache_c/parasitics,before) || { tail -n 3 $(D_LEAF_DIR)/before.log; exit 1; }
	$(call leaf_arrival,$(ECO_D_DIR),build/signoff/uop_cache_d/parasitics,after) || { tail -n 3 $(D_LEAF_DIR)/after.log; exit 1; }
	python3 scripts/leaf_shift.py $(D_LEAF_DIR)/before.log $(D_LEAF_DIR)/after.log
