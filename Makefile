include tools/tools.mk
include tb/bench.mk
include signoff/signoff.mk
include fast.mk
include views.mk
include eco/eco.mk
include eco/c/eco.mk
include eco/d/eco.mk
include eco/d1/eco.mk
include eco/e/eco.mk
include c.mk
include d.mk
include d1.mk
include e.mk

# Plain make builds the placed design.
.DEFAULT_GOAL := place

BUILD_DIR ?= build/flow
LOG_DIR = $(BUILD_DIR)/logs
DESIGN_FILE ?= design.json
RTL_FILES ?= $(shell python3 scripts/rtl_files.py $(DESIGN_FILE))
NETLIST ?= $(BUILD_DIR)/synth.v
CORE_WIDTH ?= 225.0
CORE_HEIGHT ?= 197.0

# Constraints that synthesis and layout close to, and a pin map to take in place of placing the pins.
# Revision A's are the defaults; fast.mk passes the speed grade's.
FLOW_SDC ?= constraints/func.sdc
PIN_MAP ?=

export BUILD_DIR NETLIST CORE_WIDTH CORE_HEIGHT FLOW_SDC PIN_MAP

.PHONY: synth units floorplan macros pins taps pdn scan global_place stitch detail place clock_tree hold \
	global_route detail_route finish route gds picture congestion-map margins checks routed-checks congestion \
	check-cases congestion-cases early clean

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/5_pdn.odb
macros: $(BUILD_DIR)/2_macros.odb
pins: $(BUILD_DIR)/3_pins.odb
taps: $(BUILD_DIR)/4_taps.odb
pdn: $(BUILD_DIR)/5_pdn.odb
scan: $(BUILD_DIR)/6_scan.odb
global_place: $(BUILD_DIR)/7_global_place.odb
stitch: $(BUILD_DIR)/8_stitch.odb
detail: $(BUILD_DIR)/9_detail_place.odb
place: $(BUILD_DIR)/9_detail_place.odb
clock_tree: $(BUILD_DIR)/10_clock_tree.odb
hold: $(BUILD_DIR)/11_hold.odb
global_route: $(BUILD_DIR)/12_global_route.odb
detail_route: $(BUILD_DIR)/13_route.odb
finish: $(BUILD_DIR)/14_final.odb
route: $(BUILD_DIR)/14_final.odb
gds: $(BUILD_DIR)/uop_cache.gds
picture: runs/layout.png
congestion-map: runs/congestion.png

# SYNTHESIS
$(NETLIST): $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/libraries.tcl
	mkdir -p $(BUILD_DIR) $(LOG_DIR)
	$(SYNTHESIZE) $(BUILD_DIR) $(FLOW_SDC) $(RTL_FILES) > $(LOG_DIR)/synth.log 2>&1

units: $(LOG_DIR)/units.log

$(LOG_DIR)/units.log: $(RTL_FILES) $(FLOW_SDC) tools/units.tcl tools/libraries.tcl
	mkdir -p $(LOG_DIR)
	$(COUNT_UNITS) $(FLOW_SDC) $(RTL_FILES) > $@ 2>&1

# LAYOUT
layout_stage = $(LAYOUT) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1

$(BUILD_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/setup.tcl $(FLOW_SDC)
	mkdir -p $(LOG_DIR)
	$(call layout_stage,floorplan)

$(BUILD_DIR)/2_macros.odb: $(BUILD_DIR)/1_floorplan.odb flow/macros.tcl flow/setup.tcl
	$(call layout_stage,macros)

$(BUILD_DIR)/3_pins.odb: $(BUILD_DIR)/2_macros.odb flow/pins.tcl flow/setup.tcl $(PIN_MAP)
	$(call layout_stage,pins)

$(BUILD_DIR)/4_taps.odb: $(BUILD_DIR)/3_pins.odb flow/taps.tcl flow/setup.tcl
	$(call layout_stage,taps)

$(BUILD_DIR)/5_pdn.odb: $(BUILD_DIR)/4_taps.odb flow/pdn.tcl flow/setup.tcl
	$(call layout_stage,pdn)

$(BUILD_DIR)/6_scan.odb: $(BUILD_DIR)/5_pdn.odb flow/scan_swap.tcl flow/setup.tcl
	$(call layout_stage,scan_swap)

$(BUILD_DIR)/7_global_place.odb: $(BUILD_DIR)/6_scan.odb flow/global_place.tcl flow/setup.tcl
	$(call layout_stage,global_place)

$(BUILD_DIR)/8_stitch.odb: $(BUILD_DIR)/7_global_place.odb flow/scan_stitch.tcl flow/setup.tcl
	$(call layout_stage,scan_stitch)

$(BUILD_DIR)/9_detail_place.odb: $(BUILD_DIR)/8_stitch.odb flow/detail_place.tcl flow/setup.tcl
	$(call layout_stage,detail_place)

$(BUILD_DIR)/10_clock_tree.odb: $(BUILD_DIR)/9_detail_place.odb flow/clock_tree.tcl flow/setup.tcl
	$(call layout_stage,clock_tree)

$(BUILD_DIR)/11_hold.odb: $(BUILD_DIR)/10_clock_tree.odb flow/hold.tcl flow/setup.tcl
	$(call layout_stage,hold)

$(BUILD_DIR)/12_global_route.odb: $(BUILD_DIR)/11_hold.odb flow/global_route.tcl flow/setup.tcl
	$(call layout_stage,global_route)

$(BUILD_DIR)/13_route.odb: $(BUILD_DIR)/12_global_route.odb flow/detail_route.tcl flow/setup.tcl
	$(call layout_stage,detail_route)

$(BUILD_DIR)/14_final.odb: $(BUILD_DIR)/13_route.odb flow/finish.tcl flow/setup.tcl tools/routed_repair.tcl
	$(call layout_stage,finish)

$(BUILD_DIR)/14_final.def $(BUILD_DIR)/14_final.v: $(BUILD_DIR)/14_final.odb

# Hold and transition margins for a tighter revision, on sign-off's parasitics when SPEF_DIR names them.
margins: $(BUILD_DIR)/14_final.odb flow/margins.tcl
	$(call layout_stage,margins)
	grep MARGIN $(LOG_DIR)/margins.log

# GDS
# The routed DEF is streamed with the kit's cell layouts by KLayout's Python module.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The GDS follows the database: the DEF beside it has no recipe, so make would not see it change.
$(BUILD_DIR)/uop_cache.gds: $(BUILD_DIR)/14_final.odb flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py $(BUILD_DIR)/14_final.def $@ > $(LOG_DIR)/gds.log 2>&1

# PICTURES
# Both pictures in runs/ are made by these rules and committed.
runs/layout.png: $(BUILD_DIR)/14_final.def flow/picture.py
	$(LAYOUT_PYTHON) flow/picture.py --width 480 $< $@ > $(LOG_DIR)/picture.log 2>&1

GCELL_USAGE = $(BUILD_DIR)/reports/gcell_usage.txt

$(GCELL_USAGE): $(BUILD_DIR)/12_global_route.odb scripts/gcell_usage.tcl
	GCELL_DB=$< GCELL_OUT=$@ $(LAYOUT) scripts/gcell_usage.tcl > $(LOG_DIR)/gcell_usage.log 2>&1

runs/congestion.png: $(GCELL_USAGE) scripts/congestion_map.py
	$(LAYOUT_PYTHON) scripts/congestion_map.py $< $@ > $(LOG_DIR)/congestion_map.log 2>&1

# CHECKS
PLACED_DEF = $(BUILD_DIR)/9_detail_place.def

checks: $(PLACED_DEF)
	python3 scripts/utilization.py $(PLACED_DEF)
	python3 scripts/cell_mix.py $(PLACED_DEF)
	python3 scripts/floorplan_check.py $(PLACED_DEF)

$(PLACED_DEF): $(BUILD_DIR)/9_detail_place.odb

ROUTED_DEF = $(BUILD_DIR)/14_final.def

routed-checks: $(ROUTED_DEF)
	python3 scripts/utilization.py $(ROUTED_DEF)
	python3 scripts/cell_mix.py $(ROUTED_DEF)
	python3 scripts/floorplan_check.py $(ROUTED_DEF)
	python3 scripts/channel_use.py $(ROUTED_DEF)

congestion: $(BUILD_DIR)/12_global_route.odb
	python3 scripts/congestion.py $(LOG_DIR)/global_route.log

early: $(PLACED_DEF)
	signoff run signoff/uop_cache.toml --early $(PLACED_DEF)

# Each check must fail on its bad case, and on a layout that is missing.
expect_fail = python3 scripts/expect_fail.py
check-cases: congestion-cases views-cases eco-cases
	$(expect_fail) "utilization" -- python3 scripts/utilization.py tests/cases/utilization_low.def
	$(expect_fail) "SLVT cells" -- python3 scripts/cell_mix.py tests/cases/cell_mix_slvt.def
	$(expect_fail) "hold buffer area" -- python3 scripts/cell_mix.py tests/cases/cell_mix_hold.def
	$(expect_fail) "utilization" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "data orientation" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "data order" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "output strip" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "data channel" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "pin channels" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "pin channel rows" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "tag arrays" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "predictor rows" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "channel mouths" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "pin sides" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "pin layers" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "scan chains" -- python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def
	$(expect_fail) "routing layers" -- python3 scripts/floorplan_check.py --flow tests/cases/flow_bad tests/cases/floorplan_bad.def
	$(expect_fail) "utilization" -- python3 scripts/utilization.py tests/cases/missing.def
	$(expect_fail) "cell mix" -- python3 scripts/cell_mix.py tests/cases/missing.def
	$(expect_fail) "floorplan check" -- python3 scripts/floorplan_check.py tests/cases/missing.def
	$(expect_fail) "channel use" -- python3 scripts/channel_use.py tests/cases/missing.def
	$(expect_fail) "channel use" -- python3 scripts/channel_use.py tests/cases/utilization_low.def

congestion-cases:
	$(expect_fail) "unparsed line" -- python3 scripts/congestion.py tests/cases/congestion/unparsed.log
	$(expect_fail) "without its total" -- python3 scripts/congestion.py tests/cases/congestion/truncated.log
	$(expect_fail) "layers add up" -- python3 scripts/congestion.py tests/cases/congestion/dropped_layer.log
	$(expect_fail) "no congestion report" -- python3 scripts/congestion.py tests/cases/congestion/no_report.log
	$(expect_fail) "No such file" -- python3 scripts/congestion.py tests/cases/congestion/missing.log
	$(expect_fail) "line 4 unparsed" -- $(LAYOUT_PYTHON) scripts/congestion_map.py \
	    tests/cases/congestion/usage_unparsed.txt $(BUILD_DIR)/congestion_case.png
	$(expect_fail) "no database" -- env GCELL_DB=tests/cases/congestion/missing.odb GCELL_OUT=/dev/null \
	    $(LAYOUT) scripts/gcell_usage.tcl

clean:
	rm -rf $(BUILD_DIR)
