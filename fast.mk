# SPEED GRADE AT 1 GHZ
# The grade is revision A's flow with its own design file, constraints and settings, in its own build
# folder. It takes A's pin map from A's placed pins, so that it can stand in A's place on the chip.
FAST_DIR ?= build/fast
FAST_PIN_SOURCE ?= build/flow
FAST_PIN_MAP = $(FAST_DIR)/pin_map.tcl
# The routed repair mends transitions with plain buffers before it pads hold with delay cells.
FAST_SETTINGS ?= ROUTED_REPAIR_PASSES=2
FAST_VARS = BUILD_DIR=$(FAST_DIR) NETLIST=$(FAST_DIR)/synth.v DESIGN_FILE=design_fast.json \
    FLOW_SDC=constraints/func_fast.sdc PIN_MAP=$(FAST_PIN_MAP) $(FAST_SETTINGS)

.PHONY: fast-synth fast-place fast-global-route fast-route fast-gds fast-checks fast-routed-checks \
    fast-flow-stops fast-early fast-congestion fast-equivalence fast-scan-shift fast-four-state \
    fast-exceptions fast-hold-endpoints fast-paths fast-picture

$(FAST_PIN_MAP): $(FAST_PIN_SOURCE)/3_pins.odb scripts/pin_map.tcl
	mkdir -p $(FAST_DIR)
	PIN_MAP_DB=$< PIN_MAP_OUT=$@ $(LAYOUT) scripts/pin_map.tcl > $(FAST_DIR)/pin_map.log 2>&1

# FLOW
fast-synth:
	$(MAKE) --no-print-directory synth $(FAST_VARS)

fast-place: $(FAST_PIN_MAP)
	$(MAKE) --no-print-directory place $(FAST_VARS)

fast-global-route: $(FAST_PIN_MAP)
	$(MAKE) --no-print-directory global_route $(FAST_VARS)

fast-route: $(FAST_PIN_MAP)
	$(MAKE) --no-print-directory route $(FAST_VARS)

fast-gds: $(FAST_PIN_MAP)
	$(MAKE) --no-print-directory gds $(FAST_VARS)

# The grade's placement picture, made by this rule and committed.
fast-picture: runs/layout_fast.png

runs/layout_fast.png: $(FAST_DIR)/14_final.def flow/picture.py
	$(LAYOUT_PYTHON) flow/picture.py --width 480 $< $@ > $(FAST_DIR)/logs/picture.log 2>&1

# OWN CHECKS
fast-checks: $(FAST_PIN_MAP)
	$(MAKE) --no-print-directory checks $(FAST_VARS)

fast-routed-checks: $(FAST_PIN_MAP)
	$(MAKE) --no-print-directory routed-checks $(FAST_VARS)

fast-flow-stops:
	$(MAKE) --no-print-directory flow-stops STOPS_FLOW_DIR=$(FAST_DIR) \
	    STOPS_FUNC_SDC=constraints/func_fast.sdc STOPS_SHIFT_SDC=constraints/shift_fast.sdc

fast-early:
	signoff run signoff/uop_cache_fast.toml --early $(FAST_DIR)/9_detail_place.def --out build/signoff/fast_early

fast-congestion:
	python3 scripts/congestion.py $(FAST_DIR)/logs/global_route.log

FAST_EQUIVALENCE_DB ?= $(FAST_DIR)/14_final.odb
fast-equivalence:
	$(MAKE) --no-print-directory equivalence DESIGN_FILE=design_fast.json EQUIVALENCE_FLOW_DIR=$(FAST_DIR) \
	    EQUIVALENCE_DIR=build/equivalence_fast EQUIVALENCE_DB=$(FAST_EQUIVALENCE_DB)

fast-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=build/scan_fast SCAN_FLOW_DIR=$(FAST_DIR)

fast-four-state:
	DESIGN_FILE=design_fast.json FOUR_STATE_PERIOD=1.0 $(MAKE) --no-print-directory four-state \
	    FOUR_STATE_DIR=build/four_state_fast

fast-exceptions:
	$(MAKE) --no-print-directory exceptions EXCEPTIONS_DB=$(FAST_DIR)/14_final.odb \
	    EXCEPTIONS_DIR=build/exceptions_fast EXCEPTIONS_SUFFIX=_fast

fast-hold-endpoints:
	$(MAKE) --no-print-directory hold-endpoints HOLD_RUN=build/signoff/uop_cache_fast \
	    HOLD_DB=$(FAST_DIR)/14_final.odb HOLD_SUFFIX=_fast

# The worst path of each class that binds the grade, at a stage (PATHS_STAGE) of its flow.
PATHS_STAGE ?= 11_hold
PATHS_PARASITICS ?= placement
fast-paths:
	PATHS_DB=$(FAST_DIR)/$(PATHS_STAGE).odb PATHS_SDC=constraints/func_fast.sdc PATHS_PARASITICS=$(PATHS_PARASITICS) \
	    BUILD_DIR=$(FAST_DIR) $(LAYOUT) scripts/grade_paths.tcl > $(FAST_DIR)/logs/paths_$(PATHS_STAGE).log 2>&1
	grep -E "^(CLASS|FAIL|worst|tns)" $(FAST_DIR)/logs/paths_$(PATHS_STAGE).log
