# SIGN-OFF AND CONTINUOUS INTEGRATION
include tools/equivalence.mk
include tools/four_state.mk
include tools/scan_shift.mk

CI_DIR ?= build/ci
CI_FLOW_DIR ?= $(CI_DIR)/flow

# The netlist is named too, because the calling make exports the default one.
CI_FLOW = BUILD_DIR=$(CI_FLOW_DIR) NETLIST=$(CI_FLOW_DIR)/synth.v
FINAL_TARGET ?= gds

CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

# Each step runs in its own make call with its log in $(CI_DIR), and every step runs even after a failure.
# C's and D1's sources are made in one group only, because every call of their rules writes and removes the
# same temporary file of C's patch checksums. The first phase makes both and their netlists, and the second
# reads them and the placed design. No two groups of a phase write to one folder.
CI_PHASE_1 = ci-place+ci-early-b ci-signoff ci-depths ci-c+ci-netlists
CI_PHASE_2 = flow-stops+ci-equivalence+ci-checks+flow-stop-cases+ci-fast-place+ci-fast-equivalence+ci-fast-checks+ci-fast-early \
    ci-early ci-d1 ci-early-c+ci-early-d ci-early-d1+ci-early-e
CI_STEPS = $(subst +, ,$(CI_PHASE_1) $(CI_PHASE_2))

.PHONY: ci $(CI_STEPS) flow-stops flow-stop-cases scan-shift scan-shift-cases signoff

ci:
	bash scripts/ci_steps.sh $(CI_DIR) "$(CI_PHASE_1)" "$(CI_PHASE_2)"

# CI STEPS
ci-signoff:
	signoff run signoff/uop_cache.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci

# Revision C's patches must apply with no fuzz, and its patched bench pass with its mutants and coverage.
ci-c:
	$(MAKE) --no-print-directory c-sources
	signoff run signoff/uop_cache_c.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_c

# Revision D1's patches must apply with no fuzz after C's, and its patched bench pass with its mutants and
# coverage. D's bench is C's, so it is not run again.
ci-d1:
	$(MAKE) --no-print-directory d1-sources
	signoff run signoff/uop_cache_d1.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_d1

ci-place:
	$(MAKE) --no-print-directory place $(CI_FLOW_DIR)/9_detail_place.def $(CI_FLOW)

ci-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_FLOW_DIR=$(CI_FLOW_DIR)

ci-early:
	$(MAKE) --no-print-directory early $(CI_FLOW)

ci-checks:
	$(MAKE) --no-print-directory checks check-cases $(CI_FLOW)

ci-depths:
	$(MAKE) --no-print-directory test-depths BENCH_DIR=$(CI_DIR)/bench

# The grade takes its pins from revision A's placed design of ci-place.
CI_FAST = FAST_DIR=$(CI_DIR)/fast FAST_PIN_SOURCE=$(CI_FLOW_DIR)

ci-fast-place:
	$(MAKE) --no-print-directory fast-place fast-flow-stops $(CI_FAST)

ci-fast-equivalence:
	$(MAKE) --no-print-directory fast-equivalence rtl-equivalence $(CI_FAST) FAST_EQUIVALENCE_DB=$(CI_DIR)/fast/9_detail_place.odb

ci-fast-early:
	$(MAKE) --no-print-directory fast-early $(CI_FAST)

ci-fast-checks:
	$(MAKE) --no-print-directory fast-checks $(CI_FAST)

# EARLY SIGN-OFF OF THE ECO LEVELS
# B keeps A's netlist, placement and taps, so B's constraints are judged on the placed design of ci-place.
# That costs no synthesis, and the taps and stitched chains are judged too. CI places none of the other
# levels, so they are judged on their synthesized netlists without taps: C and D on C's, D1 and E on D1's.
ci-netlists:
	$(MAKE) --no-print-directory c-synth d1-synth

ci-early-b:
	signoff run signoff/uop_cache_b.toml --early $(CI_FLOW_DIR)/9_detail_place.def --out build/signoff/ci_early_b

ci-early-c:
	signoff run signoff/uop_cache_c.toml --early $(C_DIR)/synth.v --out build/signoff/ci_early_c

ci-early-d:
	signoff run signoff/uop_cache_d.toml --early $(C_DIR)/synth.v --out build/signoff/ci_early_d

ci-early-d1:
	signoff run signoff/uop_cache_d1.toml --early $(D1_DIR)/synth.v --out build/signoff/ci_early_d1

ci-early-e:
	signoff run signoff/uop_cache_e.toml --early $(D1_DIR)/synth.v --out build/signoff/ci_early_e

# FLOW STOPS
# The placed design is held to its constraints in each mode, its macros to legal places and every cell to
# the supply nets.
STOPS_FLOW_DIR ?= $(CI_FLOW_DIR)
STOPS_FUNC_SDC ?= constraints/func.sdc
STOPS_SHIFT_SDC ?= constraints/shift.sdc
flow_stops = STOPS_DB=$(1) STOPS_CHECKS="$(2)" STOPS_MODE=$(3) STOPS_SDC=$(4) BUILD_DIR=$(STOPS_FLOW_DIR) \
    $(LAYOUT) scripts/flow_stops.tcl 2>&1 | grep -E "^(FAIL|Error|mode|macros|supply|FLOW STOPS)"; exit $${PIPESTATUS[0]}

flow-stops: SHELL = /bin/bash
flow-stops:
	$(call flow_stops,$(STOPS_FLOW_DIR)/9_detail_place.odb,constraints macros supplies,func,$(STOPS_FUNC_SDC))
	$(call flow_stops,$(STOPS_FLOW_DIR)/9_detail_place.odb,constraints,shift,$(STOPS_SHIFT_SDC))

# Each stop must fail on its bad case: a constraint on a missing port, a mode with clocks alone, a tag
# array turned onto its neighbour, and a flop cut off VDD.
STOP_CASES = $(CI_DIR)/cases
STOPS_COMMA := ,
flow-stop-cases: SHELL = /bin/bash
flow-stop-cases:
	mkdir -p $(STOP_CASES)
	$(expect_fail) "not found" -- bash -c '$(call flow_stops,$(STOPS_FLOW_DIR)/9_detail_place.odb,constraints,func,constraints/func.sdc$(STOPS_COMMA)tests/cases/flow_stops/unmatched.sdc)'
	$(expect_fail) "unconstrained endpoints" -- bash -c '$(call flow_stops,$(STOPS_FLOW_DIR)/9_detail_place.odb,constraints,func,tests/cases/flow_stops/clocks_only.sdc)'
	for kind in macro supply; do \
	  CASE_KIND=$$kind CASE_DB=$(STOPS_FLOW_DIR)/9_detail_place.odb CASE_OUT=$(STOP_CASES)/$$kind.odb BUILD_DIR=$(STOPS_FLOW_DIR) \
	    $(LAYOUT) tests/cases/flow_stops/break_layout.tcl > $(STOP_CASES)/$$kind.log 2>&1 || exit 1; \
	done
	$(expect_fail) "overlap" -- bash -c '$(call flow_stops,$(STOP_CASES)/macro.odb,macros,,)'
	$(expect_fail) "turned R90" -- bash -c '$(call flow_stops,$(STOP_CASES)/macro.odb,macros,,)'
	$(expect_fail) "VDD is not connected" -- bash -c '$(call flow_stops,$(STOP_CASES)/supply.odb,supplies,,)'

# SCAN SHIFT
# SCAN_STAGE names the database and DEF whose chains are traced: the placed design, or revision B's final one.
SCAN_DIR ?= build/scan
SCAN_FLOW_DIR ?= build/flow
SCAN_STAGE ?= $(SCAN_FLOW_DIR)/9_detail_place
SCAN_STITCH_LOG ?= $(SCAN_FLOW_DIR)/logs/scan_stitch.log
scan_shift = python3 scripts/scan_shift.py --def $(SCAN_STAGE).def \
    --stitch-log $(SCAN_STITCH_LOG) --simulate "$(SCAN_SIMULATE)"

$(SCAN_DIR)/placed.v: $(SCAN_STAGE).odb scripts/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ BUILD_DIR=$(SCAN_FLOW_DIR) $(LAYOUT) scripts/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1

scan-shift: $(SCAN_DIR)/placed.v
	$(scan_shift) --netlist $< --out $(SCAN_DIR)/placed

# A netlist copy with one chain cut and one with two flops swapped must both fail.
scan-shift-cases: $(SCAN_DIR)/placed.v
	$(scan_shift) --netlist $< --out $(SCAN_DIR)/cases --trace-only
	python3 tests/cases/scan/bad_netlists.py $< $(SCAN_DIR)/cases/chains.txt $(SCAN_DIR)/cases
	$(expect_fail) "chain 5 position 100" -- $(scan_shift) --netlist $(SCAN_DIR)/cases/broken_chain.v --out $(SCAN_DIR)/cases/broken
	$(expect_fail) "chain 12 position 40" -- $(scan_shift) --netlist $(SCAN_DIR)/cases/misordered_chain.v --out $(SCAN_DIR)/cases/misordered

# SIGN-OFF
# Every level from a clean build to GDS, its sign-off, own checks and views: revision A; B by the ECO on A's
# routed database with the parasitics that A's sign-off extracted; C from its patched sources by the ECO on
# B's routed database with B's sign-off parasitics; D by the spare-cell ECO on C's with C's sign-off
# parasitics; D1 from its patched sources by the metal-only ECO on D's; E by the ECO on D1's with D1's
# sign-off parasitics; and the 1 GHz grade from synthesis. scripts/signoff_steps.sh runs the steps below side
# by side where their inputs and the machine's memory allow, and a verdict other than SIGNOFF PASS fails its
# step. Every step runs even after a failure.
# SIGNOFF_FLAGS may add --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_LOG_DIR ?= build/signoff/logs
ECO_FINAL ?= $(ECO_DIR)/5_final
own_checks_a = scan-shift four-state checks routed-checks flow-stops congestion views-a equivalence exceptions \
    hold-endpoints reset-kept-a reset-kept-cases \
    SCAN_FLOW_DIR=build/flow STOPS_FLOW_DIR=build/flow
own_checks_b = scan-shift routed-checks eco-allowance views-b equivalence hold-endpoints reset-kept-b SCAN_DIR=build/scan_b \
    SCAN_STAGE=$(ECO_FINAL) SCAN_STITCH_LOG=build/flow/logs/scan_stitch.log ROUTED_DEF=$(ECO_FINAL).def \
    EQUIVALENCE_DIR=build/equivalence_b EQUIVALENCE_DB=$(ECO_FINAL).odb HOLD_RUN=build/signoff/uop_cache_b \
    HOLD_DB=$(ECO_FINAL).odb HOLD_SUFFIX=_b

own_checks_c = c-scan-shift c-four-state c-routed-checks eco-c-allowance c-hold-endpoints c-exceptions \
    c-equivalence c-rtl-equivalence views-c reset-kept-c

# D's RTL, bench and four-state check are C's.
own_checks_d = d-scan-shift d-routed-checks eco-d-allowance d-hold-endpoints d-exceptions d-equivalence \
    eco-d1-trial d-leaf-shift views-d d-cases reset-kept-d

own_checks_d1 = d1-scan-shift d1-four-state d1-routed-checks d1-hold-endpoints d1-exceptions d1-equivalence \
    d1-rtl-equivalence views-d1 reset-kept-d1

own_checks_e = e-scan-shift e-routed-checks eco-e-allowance e-hold-endpoints e-hold-margin e-exceptions \
    e-equivalence d1-equivalence-e e-reset-proofs views-e reset-kept-e

own_checks_fast = fast-scan-shift fast-four-state fast-checks fast-routed-checks fast-flow-stops fast-congestion \
    views-fast fast-equivalence rtl-equivalence fast-exceptions fast-hold-endpoints reset-kept-fast

SIGNOFF_DIRS = build/flow build/eco build/signoff/uop_cache build/signoff/uop_cache_b build/scan build/scan_b \
    $(FOUR_STATE_DIR) build/equivalence build/equivalence_b build/views $(SIGNOFF_LOG_DIR) $(FAST_DIR) \
    build/signoff/uop_cache_fast build/scan_fast build/four_state_fast build/equivalence_fast build/exceptions_fast \
    $(C_DIR) $(ECO_C_DIR) build/signoff/uop_cache_c $(C_SCAN_DIR) $(C_FOUR_STATE_DIR) $(C_EQUIVALENCE_DIR) \
    $(C_EQUIVALENCE_DIR)_synthesis build/exceptions_c $(C_ZERO_DIR) build/rtl_equivalence_c \
    $(ECO_D_DIR) build/signoff/uop_cache_d $(D_SCAN_DIR) $(D_EQUIVALENCE_DIR) build/exceptions_d $(ECO_D1_TRIAL_DIR) \
    $(D1_DIR) $(ECO_D1_DIR) build/signoff/uop_cache_d1 $(D1_SCAN_DIR) $(D1_FOUR_STATE_DIR) $(D1_EQUIVALENCE_DIR) \
    $(D1_EQUIVALENCE_DIR)_synthesis build/exceptions_d1 $(D1_ZERO_DIR) $(D1_RTL_EQUIVALENCE_DIR) \
    $(ECO_E_DIR) build/signoff/uop_cache_e $(E_SCAN_DIR) $(E_EQUIVALENCE_DIR) build/exceptions_e build/equivalence_d1_e $(MARGIN_DIR) \
    build/reset_static_e build/reset_deselect_e build/reset_kept build/reset_kept_a build/reset_kept_b build/reset_kept_c \
    build/reset_kept_d build/reset_kept_d1 build/reset_kept_e build/reset_kept_fast

.PHONY: signoff signoff-level build-a build-b build-c build-d build-d1 build-e own-checks-a own-checks-b \
    own-checks-c own-checks-d own-checks-d1 own-checks-e own-checks-fast

signoff:
	rm -rf $(SIGNOFF_DIRS)
	bash scripts/signoff_steps.sh $(SIGNOFF_LOG_DIR); status=$$?; \
	echo "make signoff: commit $$(git rev-parse --short HEAD)"; exit $$status

# STEPS
signoff-level: SHELL = /bin/bash
signoff-level:
	mkdir -p $(SIGNOFF_LOG_DIR)
	signoff run signoff/$(SIGNOFF_LEVEL).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG_DIR)/$(SIGNOFF_LEVEL).log
	tail -n 1 $(SIGNOFF_LOG_DIR)/$(SIGNOFF_LEVEL).log | grep -q '^SIGNOFF PASS'

build-a:
	$(MAKE) --no-print-directory $(FINAL_TARGET)

build-b:
	$(MAKE) --no-print-directory eco SPEF_DIR=build/signoff/uop_cache/parasitics

build-c:
	$(MAKE) --no-print-directory c-synth
	$(MAKE) --no-print-directory $(ECO_C_TARGET) ECO_C_SPEF_DIR=build/signoff/uop_cache_b/parasitics

build-d:
	$(MAKE) --no-print-directory eco-d ECO_D_SPEF_DIR=build/signoff/uop_cache_c/parasitics

build-d1:
	$(MAKE) --no-print-directory d1-synth
	$(MAKE) --no-print-directory eco-d1

build-e:
	$(MAKE) --no-print-directory eco-e ECO_E_SPEF_DIR=build/signoff/uop_cache_d1/parasitics

own-checks-a:
	$(MAKE) --no-print-directory -k $(own_checks_a)

own-checks-b:
	$(MAKE) --no-print-directory -k $(own_checks_b)

own-checks-c:
	$(MAKE) --no-print-directory -k $(own_checks_c)

own-checks-d:
	$(MAKE) --no-print-directory -k $(own_checks_d)

own-checks-d1:
	$(MAKE) --no-print-directory -k $(own_checks_d1)

own-checks-e:
	$(MAKE) --no-print-directory -k $(own_checks_e)

own-checks-fast:
	$(MAKE) --no-print-directory -k $(own_checks_fast)

# TIMING EXCEPTIONS
# Endpoints that each exception and case analysis of each mode covers on the routed database, one
# session a mode.
EXCEPTIONS_DB ?= $(BUILD_DIR)/14_final.odb
EXCEPTIONS_DIR ?= build/exceptions
EXCEPTIONS_SUFFIX ?=
exceptions = mkdir -p $(EXCEPTIONS_DIR) && EXCEPTIONS_DB=$(1) EXCEPTIONS_MODE=$(2) EXCEPTIONS_SDC=$(3) \
    $(LAYOUT) scripts/exceptions.tcl > $(EXCEPTIONS_DIR)/$(2).log 2>&1; \
    status=$$?; grep -E "^(CASE|EXCEPTION|FAIL|Error|mode|EXCEPTIONS)" $(EXCEPTIONS_DIR)/$(2).log; exit $$status

.PHONY: exceptions exceptions-cases

EXCEPTIONS_MODES ?= func shift
exceptions: SHELL = /bin/bash
exceptions: $(EXCEPTIONS_DB) scripts/exceptions.tcl
	for mode in $(EXCEPTIONS_MODES); do \
	  ( $(call exceptions,$<,$$mode,constraints/$${mode}$(EXCEPTIONS_SUFFIX).sdc) ) || exit 1; \
	done

# The count must fail on an exception that covers nothing and on a line that cannot be read.
exceptions-cases: $(EXCEPTIONS_DB) scripts/exceptions.tcl
	$(expect_fail) "matches no endpoint" -- bash -c '$(call exceptions,$<,cases,tests/cases/exceptions/unmatched.sdc)'
	$(expect_fail) "missing_port" -- bash -c '$(call exceptions,$<,cases,tests/cases/exceptions/unmatched.sdc)'

# HOLD ENDPOINTS
# The 20 worst hold endpoints of each mode at FF, on the parasitics of a sign-off run, for the run records.
HOLD_RUN ?= build/signoff/uop_cache
HOLD_DB ?= $(BUILD_DIR)/14_final.odb
HOLD_SDC_DIR ?= constraints
HOLD_SUFFIX ?=
HOLD_MODES ?= func shift
.PHONY: hold-endpoints
hold-endpoints: SHELL = /bin/bash
hold-endpoints:
	for mode in $(HOLD_MODES); do \
	  HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_RUN)/parasitics/FF.spef HOLD_SDC=$(HOLD_SDC_DIR)/$${mode}$(HOLD_SUFFIX).sdc \
	    $(LAYOUT) scripts/hold_endpoints.tcl > $(HOLD_RUN)/hold_endpoints_$$mode.log 2>&1 || exit 1; \
	  echo "mode $$mode"; grep -A22 '^Startpoint' $(HOLD_RUN)/hold_endpoints_$$mode.log; \
	  grep -q '^worst slack' $(HOLD_RUN)/hold_endpoints_$$mode.log || { echo "FAIL hold endpoints: no report in $$mode"; exit 1; }; \
	done

# RESETS STATIC UNDER THE EXCEPTIONS
# The reset exceptions may drop hold and bound setup only where the path is static: each reset pin must
# reach no register, macro or output but the synchronizers' in func and in shift. Capture mode, which no
# SDC constrains, lets rst_n reach data pins, so the same proof must fail there.
RESET_STATIC_DIR ?= build/reset_static
RESET_STATIC_NETLIST ?= build/flow/14_final.v
reset_static = python3 scripts/reset_static.py $(RESET_STATIC_NETLIST) $(RESET_STATIC_DIR)/$(1) --flow $(FLOW_HOME) \
    $(foreach mode,$(2),--mode $(mode))
.PHONY: reset-static reset-static-cases
reset-static:
	$(call reset_static,modes,func shift)

# A scan flop under no name pattern must fail too: its data pin would be compared in shift. So must the core
# reset's copy in the handshake under another name, whose first stage takes the pin in shift.
reset-static-cases:
	$(expect_fail) "capture rst_n: a cut pin changes" -- $(call reset_static,capture,capture)
	mkdir -p $(RESET_STATIC_DIR)/renamed
	sed -E '0,/^( *SDFH[A-Za-z0-9_]+ +)[^ ]+/s//\1extra_scan_flop/' $(RESET_STATIC_NETLIST) > $(RESET_STATIC_DIR)/renamed/netlist.v
	$(expect_fail) "1 scan flops match no name pattern" -- python3 scripts/reset_static.py \
	    $(RESET_STATIC_DIR)/renamed/netlist.v $(RESET_STATIC_DIR)/renamed --flow $(FLOW_HOME) --mode shift
	mkdir -p $(RESET_STATIC_DIR)/copy
	sed 's/u_core_registers\.u_core_reset_hold\.u_stage0 /u_core_registers.u_core_reset_copy0 /' $(RESET_STATIC_NETLIST) \
	    > $(RESET_STATIC_DIR)/copy/netlist.v
	$(expect_fail) "shift rst_n: a cut pin changes" -- python3 scripts/reset_static.py \
	    $(RESET_STATIC_DIR)/copy/netlist.v $(RESET_STATIC_DIR)/copy --flow $(FLOW_HOME) --mode shift

# REGISTERS THAT EACH RESET KEEPS
# A synchronizer's output asserts with its pin, untimed to the clock. In func mode it may therefore reach only
# the data pins of flops that it clears or sets, and no register that it keeps (the script names them).
RESET_KEPT_DIR ?= build/reset_kept
RESET_KEPT_NETLIST ?= build/flow/synth.v
reset_kept = python3 scripts/reset_kept.py $(RESET_KEPT_NETLIST) $(RESET_KEPT_DIR)/$(1) --flow $(FLOW_HOME) $(2)
.PHONY: reset-kept reset-kept-cases
reset-kept:
	$(call reset_kept,netlist)

# The routed netlist of each level.
RESET_KEPT_LEVELS = a:build/flow/14_final.v b:$(ECO_FINAL).v c:$(ECO_C_DIR)/final.v d:$(ECO_D_DIR)/final.v \
    d1:$(ECO_D1_DIR)/final.v e:$(ECO_E_FINAL).v fast:$(FAST_DIR)/14_final.v
reset-kept-%:
	$(MAKE) --no-print-directory reset-kept RESET_KEPT_DIR=build/reset_kept_$* \
	    RESET_KEPT_NETLIST=$(patsubst $*:%,%,$(filter $*:%,$(RESET_KEPT_LEVELS)))

# With the two-flop copies of both resets bypassed, the handshake sees the APB reset as it asserts, so CONTROL
# must fail. A synchronizer that the query misses must fail too.
reset-kept-cases:
	$(expect_fail) "override_enable (1), u_core_registers.pointer_enable (1)" -- $(call reset_kept,bypassed,\
	    --bypass u_core_registers.u_apb_reset_hold --bypass u_core_registers.u_core_reset_hold)
	mkdir -p $(RESET_KEPT_DIR)/renamed
	sed 's/u_apb_regs\.u_reset_sync\.u_stage1 /u_apb_regs.u_reset_stage1 /' $(RESET_KEPT_NETLIST) \
	    > $(RESET_KEPT_DIR)/renamed/netlist.v
	$(expect_fail) "2 reset synchronizers found, 3 expected" -- python3 scripts/reset_kept.py \
	    $(RESET_KEPT_DIR)/renamed/netlist.v $(RESET_KEPT_DIR)/renamed --flow $(FLOW_HOME)

# The synchronizers' own reset and set pins carry no hold check in capture and shift. That holds only while
# scan_mode deselects their outputs: with it at 1, neither stage's QN may reach a register, macro or output
# pin, stage 1 D aside, nor leave one unknown while it is unknown. In func the stages drive the resets, so
# both proofs must fail there.
RESET_DESELECT_DIR ?= build/reset_deselect
RESET_DESELECT_NETLIST ?= build/eco_e/final.v
reset_deselect = python3 scripts/reset_deselect.py $(RESET_DESELECT_NETLIST) $(RESET_DESELECT_DIR)/$(1) \
    --flow $(FLOW_HOME) $(foreach mode,$(2),--mode $(mode)) $(3)
.PHONY: reset-deselect reset-deselect-cases
reset-deselect:
	$(call reset_deselect,modes,capture shift)

reset-deselect-cases:
	$(expect_fail) "func u_core_reset_sync: stage outputs reach cut pins" -- \
	    $(call reset_deselect,func_miter,func,--check miter)
	$(expect_fail) "func u_core_reset_sync: unknown stage outputs reach cut pins" -- \
	    $(call reset_deselect,func_unknown,func,--check unknown)
