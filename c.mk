# REVISION C
# Revision C adds way disable by a functional ECO on revision B's routed database. Its RTL, testbench and
# model are the released ones with the patches of eco/c applied to a copy in C_DIR, which design_c.json
# names, so C_DIR stays build/c.
C_DIR = build/c
C_PATCH_DIR ?= eco/c
C_PARTS = rtl tb model
C_PATCHES = $(foreach part,$(C_PARTS),$(C_PATCH_DIR)/$(part).patch)
C_SOURCES = $(C_DIR)/sources.txt
C_VECTORS = $(C_DIR)/tests/cases/bench
C_VARS = BUILD_DIR=$(C_DIR) NETLIST=$(C_DIR)/synth.v DESIGN_FILE=design_c.json FLOW_SDC=constraints/func_b.sdc

ECO_C_TARGET ?= eco-c
ECO_C_FINAL ?= $(ECO_C_DIR)/final
C_BASE_DEF ?= build/eco/5_final.def

.PHONY: c-sources c-synth c-scan-shift c-added-flops c-four-state c-four-state-cases c-routed-checks \
    c-hold-endpoints c-exceptions c-equivalence c-rtl-equivalence c-cases

c-sources: $(C_SOURCES)

# SOURCES
# Each patch must apply with no fuzz and no reject, and touch only its own folder. The copy's testbench
# reads the vectors that the patched model writes into the copy, not the released ones.
$(C_SOURCES): $(shell find $(C_PARTS) -type f) $(C_DIR)/patches.txt c.mk
	rm -rf $(addprefix $(C_DIR)/,$(C_PARTS) tests) $@
	mkdir -p $(C_VECTORS)
	cp -r $(C_PARTS) $(C_DIR)/
	for part in $(C_PARTS); do \
	  patch=$(C_PATCH_DIR)/$$part.patch; \
	  outside=$$(grep '^+++ ' $$patch | grep -v "^+++ b/$$part/"); \
	  [ -z "$$outside" ] || { echo "FAIL c-sources: $$patch changes files outside $$part/: $$outside"; exit 1; }; \
	  echo "$$patch: $$(grep -c '^@@ ' $$patch) hunks"; \
	  patch -d $(C_DIR) -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$$patch \
	    < /dev/null || { echo "FAIL c-sources: $$patch does not apply cleanly"; exit 1; }; \
	done
	python3 $(C_DIR)/model/uop_cache_model.py --out $(C_VECTORS) > $(C_DIR)/vectors.log 2>&1 \
	  || { tail -n 5 $(C_DIR)/vectors.log; echo "FAIL c-sources: the patched model wrote no vectors"; exit 1; }
	sed -i 's|"tests/cases/bench/|"$(C_VECTORS)/|' $(C_DIR)/tb/uop_cache_tb.sv
	! grep -n '"tests/cases/bench/' $(C_DIR)/tb/uop_cache_tb.sv || { echo "FAIL c-sources: the bench reads released vectors"; exit 1; }
	grep -q '"$(C_VECTORS)/' $(C_DIR)/tb/uop_cache_tb.sv || { echo "FAIL c-sources: the bench reads no vectors of the copy"; exit 1; }
	cd $(C_DIR) && find $(C_PARTS) tests -type f | sort | xargs sha256sum > $(notdir $@)

$(C_PATCHES):
	@echo "FAIL c-sources: no patch $@"; exit 1

# The patches' checksums, rewritten only when they change, so that a patch from another folder also
# remakes the copy.
$(C_DIR)/patches.txt: $(C_PATCHES) c-patch-list
	mkdir -p $(@D)
	sha256sum $(C_PATCHES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: c-patch-list
c-patch-list:

# SYNTHESIS
# The patched RTL is synthesized as revision A was, for sign-off's comparison of C's routed netlist.
c-synth: $(C_SOURCES)
	$(MAKE) --no-print-directory synth $(C_VARS)

# OWN CHECKS
# The chains are traced on C's routed DEF, and their lengths held to the chain listing of the ECO's scan stage.
C_SCAN_DIR ?= build/scan_c
C_SCAN_STITCH_LOG ?= $(ECO_C_DIR)/logs/scan.log
C_ADDED_FLOPS ?= 12

c-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(C_SCAN_DIR) SCAN_STAGE=$(ECO_C_FINAL) \
	    SCAN_STITCH_LOG=$(C_SCAN_STITCH_LOG)
	$(MAKE) --no-print-directory c-added-flops

# Every flop that the ECO added is a scan flop in one of the traced chains.
c-added-flops:
	python3 scripts/added_flops.py $(C_BASE_DEF) $(ECO_C_FINAL).def $(C_SCAN_DIR)/placed/chains.txt \
	    --count $(C_ADDED_FLOPS)

# The testbench's runs of A's four-state check on C's patched RTL and bench, with the active mask watched too.
C_FOUR_STATE = DESIGN_FILE=design_c.json FOUR_STATE_TB_DIR=$(C_DIR)/tb \
    FOUR_STATE_MONITORS="tests/x_monitor.sv tests/active_mask_monitor.sv"
C_FOUR_STATE_DIR ?= build/four_state_c
C_FOUR_STATE_RUNS ?= $(FOUR_STATE_RUNS)

c-four-state: $(C_SOURCES)
	$(C_FOUR_STATE) $(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(C_FOUR_STATE_DIR) \
	    FOUR_STATE_RUNS='$(C_FOUR_STATE_RUNS)'

# A copy of C's RTL whose active mask is never loaded must fail.
C_UNLOADED_MASK = $(C_FOUR_STATE_DIR)/unloaded_mask
c-four-state-cases: $(C_SOURCES)
	rm -rf $(C_UNLOADED_MASK) && mkdir -p $(C_UNLOADED_MASK)/design/$(C_DIR)
	cp -r $(C_DIR)/rtl $(C_UNLOADED_MASK)/design/$(C_DIR)/
	patch -s -d $(C_UNLOADED_MASK)/design/$(C_DIR) -p1 --fuzz=0 < tests/cases/four_state/unloaded_active_mask.patch
	$(expect_fail) "unknown active mask" -- env $(C_FOUR_STATE) tools/four_state.sh $(C_UNLOADED_MASK) \
	    $(C_UNLOADED_MASK)/design "+test=training"

c-routed-checks:
	$(MAKE) --no-print-directory routed-checks ROUTED_DEF=$(ECO_C_FINAL).def

c-hold-endpoints:
	$(MAKE) --no-print-directory hold-endpoints HOLD_RUN=build/signoff/uop_cache_c HOLD_DB=$(ECO_C_FINAL).odb \
	    HOLD_SUFFIX=_b

c-exceptions:
	$(MAKE) --no-print-directory exceptions EXCEPTIONS_DB=$(ECO_C_FINAL).odb EXCEPTIONS_DIR=build/exceptions_c \
	    EXCEPTIONS_SUFFIX=_b

# C's routed netlist against the synthesized netlist of its patched RTL, and that netlist against the RTL with
# the stages of C's own synthesis as hints. Compared with the RTL in one step, the edited netlist of B found
# no relation between the registers within the job's 1,200 s, with or without hints.
C_EQUIVALENCE_DIR ?= build/equivalence_c
c-equivalence: c-synth
	$(MAKE) --no-print-directory equivalence DESIGN_FILE=design_c.json EQUIVALENCE_FLOW_DIR=$(C_DIR) \
	    EQUIVALENCE_DIR=$(C_EQUIVALENCE_DIR) EQUIVALENCE_DB=$(ECO_C_FINAL).odb EQUIVALENCE_REFERENCE=$(C_DIR)/synth.v
	$(MAKE) --no-print-directory equivalence DESIGN_FILE=design_c.json EQUIVALENCE_FLOW_DIR=$(C_DIR) \
	    EQUIVALENCE_DIR=$(C_EQUIVALENCE_DIR)_synthesis EQUIVALENCE_NETLIST=$(C_DIR)/synth.v

# B's routed netlist is not C's: against the synthesized netlist of C's RTL it must fail.
c-equivalence-cases: c-synth
	$(expect_fail) "FAIL equivalence" -- $(MAKE) --no-print-directory equivalence DESIGN_FILE=design_c.json \
	    EQUIVALENCE_FLOW_DIR=$(C_DIR) EQUIVALENCE_DIR=$(C_EQUIVALENCE_DIR)_cases EQUIVALENCE_DB=$(C_BASE_DEF:.def=.odb) \
	    EQUIVALENCE_REFERENCE=$(C_DIR)/synth.v

# With way_disable and the active mask held at 0 (eco/c/mask_zero.patch on a copy of C's RTL), C's RTL is
# proved equal to A's, which B keeps, register by register.
C_ZERO_DIR ?= build/c_zero
c-rtl-equivalence: $(C_SOURCES)
	rm -rf $(C_ZERO_DIR) && mkdir -p $(C_ZERO_DIR)
	cp -r $(C_DIR)/rtl $(C_ZERO_DIR)/
	patch -s -d $(C_ZERO_DIR) -p1 --fuzz=0 < $(C_PATCH_DIR)/mask_zero.patch
	$(MAKE) --no-print-directory rtl-equivalence RTL_EQUIVALENCE_DIR=build/rtl_equivalence_c \
	    RTL_EQUIVALENCE_DESIGN=design.json RTL_EQUIVALENCE_RTL_DIR=$(C_ZERO_DIR)

# The flop check must fail on a missing layout or listing, and on revision B's layout, which adds no flop.
C_MISSING = tests/cases/missing
C_CASES_DIR = $(C_SCAN_DIR)/cases
c-cases: c-four-state-cases
	python3 scripts/scan_shift.py --def $(C_BASE_DEF) --netlist $(basename $(C_BASE_DEF)).v --out $(C_CASES_DIR) --trace-only > /dev/null
	$(expect_fail) "No such file" -- python3 scripts/added_flops.py $(C_BASE_DEF) $(C_MISSING).def \
	    $(C_CASES_DIR)/chains.txt --count $(C_ADDED_FLOPS)
	$(expect_fail) "No such file" -- python3 scripts/added_flops.py $(C_BASE_DEF) $(C_BASE_DEF) \
	    $(C_MISSING).txt --count $(C_ADDED_FLOPS)
	$(expect_fail) "0 flops added" -- python3 scripts/added_flops.py $(C_BASE_DEF) $(C_BASE_DEF) \
	    $(C_CASES_DIR)/chains.txt --count $(C_ADDED_FLOPS)
