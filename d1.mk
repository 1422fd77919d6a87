# REVISION D1
# Revision D1 adds STATUS bit 20 (way_disable_refused) as a metal-only change on revision D. Its RTL, testbench
# and model are C's patched sources with the patches of eco/d1 applied after C's, in a copy in D1_DIR, which
# design_d1.json names, so D1_DIR stays build/d1.
D1_DIR = build/d1
D1_PATCH_DIR ?= eco/d1
D1_PARTS = rtl tb model
D1_PATCHES = $(foreach part,$(D1_PARTS),$(D1_PATCH_DIR)/$(part).patch)
D1_SOURCES = $(D1_DIR)/sources.txt
D1_VECTORS = $(D1_DIR)/tests/cases/bench
D1_VARS = BUILD_DIR=$(D1_DIR) NETLIST=$(D1_DIR)/synth.v DESIGN_FILE=design_d1.json FLOW_SDC=constraints/func_b.sdc

.PHONY: d1-sources d1-synth d1-rtl-equivalence d1-rtl-equivalence-cases

d1-sources: $(D1_SOURCES)

# SOURCES
# C's patch and then D1's are applied to each part, each with no fuzz and no reject, and each touching only its
# own folder. The copy's testbench reads the vectors that the patched model writes into the copy, and every
# vector file that C's model writes must come out the same, since D1 runs C's runs unchanged.
$(D1_SOURCES): $(shell find $(D1_PARTS) -type f) $(C_SOURCES) $(D1_DIR)/patches.txt d1.mk
	rm -rf $(addprefix $(D1_DIR)/,$(D1_PARTS) tests) $@
	mkdir -p $(D1_VECTORS)
	cp -r $(D1_PARTS) $(D1_DIR)/
	for part in $(D1_PARTS); do \
	  for patch in $(C_PATCH_DIR)/$$part.patch $(D1_PATCH_DIR)/$$part.patch; do \
	    outside=$$(grep '^+++ ' $$patch | grep -v "^+++ b/$$part/"); \
	    [ -z "$$outside" ] || { echo "FAIL d1-sources: $$patch changes files outside $$part/: $$outside"; exit 1; }; \
	    echo "$$patch: $$(grep -c '^@@ ' $$patch) hunks"; \
	    patch -d $(D1_DIR) -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- -i $$(realpath $$patch) \
	      < /dev/null || { echo "FAIL d1-sources: $$patch does not apply cleanly"; exit 1; }; \
	  done; \
	done
	python3 $(D1_DIR)/model/uop_cache_model.py --out $(D1_VECTORS) > $(D1_DIR)/vectors.log 2>&1 \
	  || { tail -n 5 $(D1_DIR)/vectors.log; echo "FAIL d1-sources: the patched model wrote no vectors"; exit 1; }
	for file in $$(cd $(C_VECTORS) && ls); do \
	  cmp -s $(C_VECTORS)/$$file $(D1_VECTORS)/$$file || { echo "FAIL d1-sources: $$file differs from C's"; exit 1; }; \
	done
	sed -i 's|"tests/cases/bench/|"$(D1_VECTORS)/|' $(D1_DIR)/tb/uop_cache_tb.sv
	! grep -n '"tests/cases/bench/\|"$(C_DIR)/' $(D1_DIR)/tb/uop_cache_tb.sv \
	  || { echo "FAIL d1-sources: the bench reads vectors of another copy"; exit 1; }
	grep -q '"$(D1_VECTORS)/' $(D1_DIR)/tb/uop_cache_tb.sv \
	  || { echo "FAIL d1-sources: the bench reads no vectors of the copy"; exit 1; }
	cd $(D1_DIR) && find $(D1_PARTS) tests -type f | sort | xargs sha256sum > $(notdir $@)

$(D1_PATCHES):
	@echo "FAIL d1-sources: no patch $@"; exit 1

# The checksums of C's and D1's patches, rewritten only when they change, so that a patch from another folder
# also remakes the copy.
$(D1_DIR)/patches.txt: $(C_PATCHES) $(D1_PATCHES) d1-patch-list
	mkdir -p $(@D)
	sha256sum $(C_PATCHES) $(D1_PATCHES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: d1-patch-list
d1-patch-list:

# SYNTHESIS
d1-synth: $(D1_SOURCES)
	$(MAKE) --no-print-directory synth $(D1_VARS)

# RTL EQUIVALENCE
# With way_disable_refused held at 0 (eco/d1/refused_zero.patch on a copy of D1's RTL), D1's RTL is proved equal
# to C's, register by register. The copy keeps the paths that design_d1.json gives, under D1_ZERO_DIR.
D1_ZERO_DIR ?= build/d1_zero
D1_RTL_EQUIVALENCE_DIR ?= build/rtl_equivalence_d1
D1_RTL_EQUIVALENCE = RTL_EQUIVALENCE_GOLDEN=design_c.json RTL_EQUIVALENCE_DESIGN=design_d1.json

d1-rtl-equivalence: $(C_SOURCES) $(D1_SOURCES)
	rm -rf $(D1_ZERO_DIR) && mkdir -p $(D1_ZERO_DIR)/$(D1_DIR)
	cp -r $(D1_DIR)/rtl $(D1_ZERO_DIR)/$(D1_DIR)/
	patch -s -d $(D1_ZERO_DIR)/$(D1_DIR) -p1 --fuzz=0 < $(D1_PATCH_DIR)/refused_zero.patch
	$(MAKE) --no-print-directory rtl-equivalence $(D1_RTL_EQUIVALENCE) RTL_EQUIVALENCE_DIR=$(D1_RTL_EQUIVALENCE_DIR) \
	    RTL_EQUIVALENCE_RTL_DIR=$(D1_ZERO_DIR)

# D1's RTL with the bit free must be found unequal to C's. Its register adds a priority chain, which the
# reference writes with an x default as it does every such register, so it stops at the x sites before the
# proof. A copy with the bit held at 1 has C's x sites, and the proof itself must find it unequal.
D1_RTL_EQUIVALENCE_CASES ?= $(D1_RTL_EQUIVALENCE_DIR)/cases
D1_SET_DIR = $(D1_RTL_EQUIVALENCE_CASES)/refused_one
d1-rtl-equivalence-cases: $(C_SOURCES) $(D1_SOURCES)
	rm -rf $(D1_RTL_EQUIVALENCE_CASES) && mkdir -p $(D1_SET_DIR)/$(D1_DIR)
	$(expect_fail) "rtl-equivalence: the references differ in their x sites" -- $(MAKE) --no-print-directory \
	    rtl-equivalence $(D1_RTL_EQUIVALENCE) RTL_EQUIVALENCE_DIR=$(D1_RTL_EQUIVALENCE_CASES)/free RTL_EQUIVALENCE_RTL_DIR=.
	cp -r $(D1_DIR)/rtl $(D1_SET_DIR)/$(D1_DIR)/
	patch -s -d $(D1_SET_DIR)/$(D1_DIR) -p1 --fuzz=0 < $(D1_PATCH_DIR)/refused_zero.patch
	sed -i "s/way_disable_refused = 1'b0;/way_disable_refused = 1'b1;/" $(D1_SET_DIR)/$(D1_DIR)/rtl/core_registers.sv
	grep -q "way_disable_refused = 1'b1;" $(D1_SET_DIR)/$(D1_DIR)/rtl/core_registers.sv
	$(expect_fail) "exit 1" -- $(MAKE) --no-print-directory rtl-equivalence $(D1_RTL_EQUIVALENCE) \
	    RTL_EQUIVALENCE_DIR=$(D1_RTL_EQUIVALENCE_CASES)/one RTL_EQUIVALENCE_RTL_DIR=$(D1_SET_DIR)

# OWN CHECKS
# D1 keeps D's chains, so the chains are traced on D1's routed DEF and held to the listing of D's scan stage.
D1_SCAN_DIR ?= build/scan_d1
ECO_D1_FINAL ?= $(ECO_D1_DIR)/final

.PHONY: d1-scan-shift d1-four-state d1-routed-checks d1-hold-endpoints d1-exceptions d1-equivalence \
    d1-equivalence-cases

d1-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(D1_SCAN_DIR) SCAN_STAGE=$(ECO_D1_FINAL) \
	    SCAN_STITCH_LOG=$(ECO_D_LOG_DIR)/scan.log

# The testbench's runs of the four-state check on D1's patched RTL and bench, with the active mask watched too.
D1_FOUR_STATE = DESIGN_FILE=design_d1.json FOUR_STATE_TB_DIR=$(D1_DIR)/tb \
    FOUR_STATE_MONITORS="tests/x_monitor.sv tests/active_mask_monitor.sv"
D1_FOUR_STATE_DIR ?= build/four_state_d1

d1-four-state: $(D1_SOURCES)
	$(D1_FOUR_STATE) $(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(D1_FOUR_STATE_DIR) \
	    FOUR_STATE_RUNS='$(FOUR_STATE_RUNS)'

d1-routed-checks:
	$(MAKE) --no-print-directory routed-checks ROUTED_DEF=$(ECO_D1_FINAL).def

d1-hold-endpoints:
	$(MAKE) --no-print-directory hold-endpoints HOLD_RUN=build/signoff/uop_cache_d1 HOLD_DB=$(ECO_D1_FINAL).odb \
	    HOLD_SUFFIX=_b

d1-exceptions:
	$(MAKE) --no-print-directory exceptions EXCEPTIONS_DB=$(ECO_D1_FINAL).odb EXCEPTIONS_DIR=build/exceptions_d1 \
	    EXCEPTIONS_SUFFIX=_b

# The synthesized netlist of D1's patched RTL against the RTL. The routed netlist is proved against that
# netlist through E's (e.mk, d1-equivalence-e), because the search finds no relation between the two directly.
D1_EQUIVALENCE_DIR ?= build/equivalence_d1
d1-equivalence: d1-synth
	$(MAKE) --no-print-directory equivalence DESIGN_FILE=design_d1.json EQUIVALENCE_FLOW_DIR=$(D1_DIR) \
	    EQUIVALENCE_DIR=$(D1_EQUIVALENCE_DIR)_synthesis EQUIVALENCE_NETLIST=$(D1_DIR)/synth.v

# D's routed netlist lacks the refused bit: against the synthesized netlist of D1's RTL it must fail.
d1-equivalence-cases: d1-synth
	$(expect_fail) "FAIL equivalence" -- $(MAKE) --no-print-directory equivalence DESIGN_FILE=design_d1.json \
	    EQUIVALENCE_FLOW_DIR=$(D1_DIR) EQUIVALENCE_DIR=$(D1_EQUIVALENCE_DIR)_cases EQUIVALENCE_DB=$(ECO_D_DIR)/final.odb \
	    EQUIVALENCE_REFERENCE=$(D1_DIR)/synth.v

# BENCH CASES
# D1's two phases and C's registers phase must fail on each broken copy of D1's RTL in tests/cases/d1, built as
# the bench is, with the copy's bench and macro models.
D1_BENCH_CASES_DIR ?= build/d1_bench_cases
D1_CASE_RUNS = '+test=overrides +seed=4 +refused=refused_writes +refused_seed=31' \
    '+test=resets +seed=6 +refused=refused_resets +refused_seed=32' \
    '+test=registers +seed=9 +ways=ways_registers +ways_seed=24'
D1_CASE_MODELS = rtl/models/fakeram7_256x32.sv rtl/models/fakeram_256x64.sv $(D1_DIR)/tb/macro_models/fakeram7_64x256.sv \
    $(D1_DIR)/tb/macro_models/fakeregfile_64x64.sv

.PHONY: d1-bench-cases
d1-bench-cases: SHELL = /bin/bash
d1-bench-cases: $(D1_SOURCES)
	for case in tests/cases/d1/*.patch; do \
	  name=$$(basename $$case .patch); copy=$(D1_BENCH_CASES_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(D1_DIR)/rtl $$copy/ || exit 1; \
	  patch -s -d $$copy -p1 --fuzz=0 < $$case || { echo "FAIL d1-bench-cases: $$case does not apply"; exit 1; }; \
	  files=$$(python3 scripts/rtl_files.py design_d1.json | sed "s|$(D1_DIR)/rtl/|$$copy/rtl/|g"); \
	  verilator $(BENCH_FLAGS) --timescale 1ns/1ps -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Mdir $$copy/obj \
	    $(BENCH_CELLS) $(D1_CASE_MODELS) $$files $(D1_DIR)/tb/uop_cache_tb.sv > $$copy/build.log 2>&1 \
	    || { tail -n 5 $$copy/build.log; exit 1; }; \
	  echo "$$name:"; \
	  $(expect_fail) "FAIL bench" -- bash -c "tb/run_bench.sh $$copy/obj/V$(BENCH_TOP) $$copy/logs $(D1_CASE_RUNS) \
	    | sed -E 's/^(.*)BENCH FAIL(.*)$$/FAIL bench: \\1\\2/' | tee $$copy/runs.txt; exit \$${PIPESTATUS[0]}" || exit 1; \
	  grep -h "FAIL bench" $$copy/runs.txt | cut -c1-100; \
	done
