# REVISION E
# Revision E keeps D1's RTL, bench and synthesized netlist, so D1's bench, four-state check and RTL proof
# stand for it. Its own checks are those of the layout, with the capture mode where a check reads modes.
ECO_E_FINAL ?= $(ECO_E_DIR)/final
E_SCAN_DIR ?= build/scan_e
E_EQUIVALENCE_DIR ?= build/equivalence_e
E_SIGNOFF_RUN ?= build/signoff/uop_cache_e
E_MODES = func shift capture

.PHONY: e-scan-shift e-routed-checks e-hold-endpoints e-hold-margin e-hold-margin-cases e-exceptions \
    e-equivalence e-reset-proofs d1-equivalence-e d1-equivalence-e-cases

# The chains are traced on E's routed DEF and held to the listing of E's scan stage, which stitched the new
# spare flop.
e-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(E_SCAN_DIR) SCAN_STAGE=$(ECO_E_FINAL) \
	    SCAN_STITCH_LOG=$(ECO_E_LOG_DIR)/scan.log

e-routed-checks:
	$(MAKE) --no-print-directory routed-checks ROUTED_DEF=$(ECO_E_FINAL).def

e-hold-endpoints:
	$(MAKE) --no-print-directory hold-endpoints HOLD_RUN=$(E_SIGNOFF_RUN) HOLD_DB=$(ECO_E_FINAL).odb \
	    HOLD_SUFFIX=_b HOLD_MODES="$(E_MODES)"

e-exceptions:
	$(MAKE) --no-print-directory exceptions EXCEPTIONS_DB=$(ECO_E_FINAL).odb EXCEPTIONS_DIR=build/exceptions_e \
	    EXCEPTIONS_SUFFIX=_b EXCEPTIONS_MODES="$(E_MODES)"

# HOLD MARGIN
# The hold ends under 6 ps in each mode at FF and SS, by class, on a routed database with the parasitics of a
# sign-off run: D1's before the ECO, E's after it.
MARGIN_DB ?= $(ECO_E_FINAL).odb
MARGIN_RUN ?= $(E_SIGNOFF_RUN)
MARGIN_DIR ?= build/hold_margin_e
hold_margin = MARGIN_DB=$(MARGIN_DB) MARGIN_SPEF=$(MARGIN_RUN)/parasitics/$(2).spef MARGIN_SDC=constraints/$(1)_b.sdc \
    MARGIN_MODE=$(1) MARGIN_CORNER=$(2) MARGIN_PS=6 BUILD_DIR=$(ECO_E_DIR) $(LAYOUT) scripts/hold_margin.tcl

e-hold-margin: SHELL = /bin/bash
e-hold-margin:
	mkdir -p $(MARGIN_DIR)
	for mode in $(E_MODES); do \
	  for corner in FF SS; do \
	    $(call hold_margin,$${mode},$${corner}) > $(MARGIN_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { tail -n 3 $(MARGIN_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    grep -E '^(HOLD MARGIN|worst )' $(MARGIN_DIR)/$${mode}_$$corner.log; \
	  done; \
	done

# The count must fail where the parasitics are missing.
e-hold-margin-cases:
	$(expect_fail) "no file build/missing/parasitics/FF.spef" -- $(MAKE) --no-print-directory e-hold-margin \
	    MARGIN_DB=$(ECO_E_FINAL).odb MARGIN_RUN=build/missing MARGIN_DIR=build/hold_margin_cases

# E's routed netlist against the synthesized netlist of D1's RTL, which D1's own checks hold to the RTL.
e-equivalence: d1-synth
	$(MAKE) --no-print-directory equivalence DESIGN_FILE=design_d1.json EQUIVALENCE_FLOW_DIR=$(D1_DIR) \
	    EQUIVALENCE_DIR=$(E_EQUIVALENCE_DIR) EQUIVALENCE_DB=$(ECO_E_FINAL).odb EQUIVALENCE_REFERENCE=$(D1_DIR)/synth.v

# D1'S ROUTED NETLIST
# The search finds no relation between D1's routed netlist and the synthesized netlist of D1's RTL within
# 3,600 s. E holds D1's edit and adds only delay cells and tied spare cells, so D1's routed netlist is proved
# against E's, which e-equivalence proves against that synthesized netlist. Each step is one-way (every
# start of the netlist acts as one of the reference), so together they prove D1's routed netlist against it.
D1_THROUGH_E_DIR ?= build/equivalence_d1_e
d1-equivalence-e: e-equivalence
	$(MAKE) --no-print-directory equivalence DESIGN_FILE=design_d1.json EQUIVALENCE_FLOW_DIR=$(D1_DIR) \
	    EQUIVALENCE_DIR=$(D1_THROUGH_E_DIR) EQUIVALENCE_DB=$(ECO_D1_FINAL).odb \
	    EQUIVALENCE_REFERENCE=$(E_EQUIVALENCE_DIR)/placed.v

# D's routed netlist lacks the refused bit: against E's routed netlist it must fail.
d1-equivalence-e-cases:
	$(expect_fail) "FAIL equivalence" -- $(MAKE) --no-print-directory equivalence DESIGN_FILE=design_d1.json \
	    EQUIVALENCE_FLOW_DIR=$(D1_DIR) EQUIVALENCE_DIR=$(D1_THROUGH_E_DIR)_cases EQUIVALENCE_DB=$(ECO_D_DIR)/final.odb \
	    EQUIVALENCE_REFERENCE=$(E_EQUIVALENCE_DIR)/placed.v

# The resets' exceptions on E's routed netlist: each reset static but at its synchronizers in func and shift,
# and the synchronizers' outputs deselected in capture and shift.
e-reset-proofs:
	$(MAKE) --no-print-directory reset-static RESET_STATIC_NETLIST=$(ECO_E_FINAL).v RESET_STATIC_DIR=build/reset_static_e
	$(MAKE) --no-print-directory reset-deselect RESET_DESELECT_NETLIST=$(ECO_E_FINAL).v \
	    RESET_DESELECT_DIR=build/reset_deselect_e
