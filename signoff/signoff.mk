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
CI_STEPS = ci-signoff ci-place flow-stops ci-equivalence ci-early ci-checks flow-stop-cases ci-depths

.PHONY: ci $(CI_STEPS) flow-stops flow-stop-cases scan-shift scan-shift-cases ir-drop ir-drop-cases signoff

ci:
	@mkdir -p $(CI_DIR)
	@failed=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then verdict=pass; \
	  else verdict=FAIL; failed="$$failed $$step"; fi; \
	  printf '%-18s %-5s %5d s\n' $$step $$verdict $$(( $$(date +%s) - begin )); \
	  [ $$verdict = pass ] || tail -n 15 $(CI_DIR)/$$step.log | sed 's/^/    /'; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	count=$$(echo $$failed | wc -w); \
	echo "ci: $$(( $(words $(CI_STEPS)) - count )) passed, $$count failed"; \
	[ -z "$$failed" ] || { echo "ci failed:$$failed"; exit 1; }

# CI STEPS
ci-signoff:
	signoff run signoff/uop_cache.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci

ci-place:
	$(MAKE) --no-print-directory place $(CI_FLOW)

ci-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_FLOW_DIR=$(CI_FLOW_DIR)

ci-early:
	$(MAKE) --no-print-directory early $(CI_FLOW)

ci-checks:
	$(MAKE) --no-print-directory checks check-cases $(CI_FLOW)

# tests/depths.sh writes its build logs beside the bench folder, which it does not make itself.
ci-depths:
	mkdir -p $(CI_DIR)/bench
	$(MAKE) --no-print-directory test-depths BENCH_DIR=$(CI_DIR)/bench

# FLOW STOPS
# The placed design is held to its constraints in each mode, its macros to legal places and every cell to
# the supply nets.
STOPS_FLOW_DIR ?= $(CI_FLOW_DIR)
flow_stops = STOPS_DB=$(1) STOPS_CHECKS="$(2)" STOPS_MODE=$(3) STOPS_SDC=$(4) BUILD_DIR=$(STOPS_FLOW_DIR) \
    $(LAYOUT) scripts/flow_stops.tcl 2>&1 | grep -E "^(FAIL|Error|mode|macros|supply|FLOW STOPS)"; exit $${PIPESTATUS[0]}

flow-stops: SHELL = /bin/bash
flow-stops:
	$(call flow_stops,$(STOPS_FLOW_DIR)/9_detail_place.odb,constraints macros supplies,func,constraints/func.sdc)
	$(call flow_stops,$(STOPS_FLOW_DIR)/9_detail_place.odb,constraints,shift,constraints/shift.sdc)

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
SCAN_DIR ?= build/scan
SCAN_FLOW_DIR ?= build/flow
scan_shift = python3 scripts/scan_shift.py --def $(SCAN_FLOW_DIR)/9_detail_place.def \
    --stitch-log $(SCAN_FLOW_DIR)/logs/scan_stitch.log --simulate "$(SCAN_SIMULATE)"

$(SCAN_DIR)/placed.v: $(SCAN_FLOW_DIR)/9_detail_place.odb scripts/write_netlist.tcl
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

# STATIC IR DROP
# The sign-off command cannot estimate the drop while the macro power of some macros is 0.0 mW, so this
# script does, at the specification's macro estimates and the configuration's feed points.
IR_DIR ?= build/ir
ir_drop = mkdir -p $(3) && IR_CONFIG=$(1) IR_DB=$(2) IR_DIR=$(3) $(LAYOUT) scripts/ir_drop.tcl > $(3)/ir_drop.log 2>&1; \
    status=$$?; grep -E "^(FAIL|Error|IR DROP|worst|power|macro)" $(3)/ir_drop.log; exit $$status

ir-drop:
	$(call ir_drop,signoff/uop_cache.toml,$(BUILD_DIR)/14_final.odb,$(IR_DIR))

# Each rail fed at a single far point must exceed the limit, and a missing database must fail.
ir-drop-cases:
	$(expect_fail) "VDD drop exceeds" -- bash -c '$(call ir_drop,tests/cases/ir/corner_feed.toml,$(BUILD_DIR)/14_final.odb,$(IR_DIR)/corner_feed)'
	$(expect_fail) "VSS drop exceeds" -- bash -c '$(call ir_drop,tests/cases/ir/corner_feed.toml,$(BUILD_DIR)/14_final.odb,$(IR_DIR)/corner_feed)'
	$(expect_fail) "no database" -- bash -c '$(call ir_drop,signoff/uop_cache.toml,$(IR_DIR)/missing.odb,$(IR_DIR)/missing)'

# SIGN-OFF
# Every level from a clean build to GDS, then the sign-off command whole and the project's own checks.
signoff:
	$(MAKE) --no-print-directory clean
	rm -rf build/signoff/uop_cache $(SCAN_DIR) $(FOUR_STATE_DIR)
	$(MAKE) --no-print-directory $(FINAL_TARGET)
	signoff run signoff/uop_cache.toml; status=$$?; \
	$(MAKE) --no-print-directory -k scan-shift four-state checks flow-stops ir-drop SCAN_FLOW_DIR=build/flow STOPS_FLOW_DIR=build/flow \
	  || status=1; \
	exit $$status
