# REVISION B TIMING ECO
# The ECO starts from a copy of revision A's routed database and ends in its own folder. SPEF_DIR may name
# the parasitics folder of a sign-off run on revision A, whose extraction then replaces the flow's own.
ECO_DIR ?= build/eco
ECO_BASE_DIR ?= build/flow
SPEF_DIR ?=
ECO_LOG_DIR = $(ECO_DIR)/logs
ECO_SCRIPTS = eco/setup.tcl flow/setup.tcl constraints/func_b.sdc

.PHONY: eco eco-transition eco-hold eco-place eco-route eco-finish eco-allowance eco-cases

eco: $(ECO_DIR)/uop_cache.gds
eco-transition: $(ECO_DIR)/1_transition.odb
eco-hold: $(ECO_DIR)/2_hold.odb
eco-place: $(ECO_DIR)/3_place.odb
eco-route: $(ECO_DIR)/4_route.odb
eco-finish: $(ECO_DIR)/5_final.odb

eco_stage = BUILD_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) SPEF_DIR=$(SPEF_DIR) $(LAYOUT) eco/$(1).tcl \
    > $(ECO_LOG_DIR)/$(1).log 2>&1

# STAGES
$(ECO_DIR)/0_base.odb: $(ECO_BASE_DIR)/14_final.odb
	mkdir -p $(ECO_LOG_DIR)
	cp $< $@

$(ECO_DIR)/1_transition.odb: $(ECO_DIR)/0_base.odb eco/transition.tcl $(ECO_SCRIPTS)
	$(call eco_stage,transition)

$(ECO_DIR)/2_hold.odb: $(ECO_DIR)/1_transition.odb eco/hold.tcl $(ECO_SCRIPTS)
	$(call eco_stage,hold)

$(ECO_DIR)/3_place.odb: $(ECO_DIR)/2_hold.odb eco/place.tcl $(ECO_SCRIPTS)
	$(call eco_stage,place)

$(ECO_DIR)/4_route.odb: $(ECO_DIR)/3_place.odb eco/route.tcl $(ECO_SCRIPTS)
	$(call eco_stage,route)

$(ECO_DIR)/5_final.odb: $(ECO_DIR)/4_route.odb eco/finish.tcl $(ECO_SCRIPTS)
	$(call eco_stage,finish)

$(ECO_DIR)/5_final.def $(ECO_DIR)/5_final.v: $(ECO_DIR)/5_final.odb

# The GDS follows the database: the DEF beside it has no recipe, so make would not see it change.
$(ECO_DIR)/uop_cache.gds: $(ECO_DIR)/5_final.odb flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py $(ECO_DIR)/5_final.def $@ > $(ECO_LOG_DIR)/gds.log 2>&1

# ALLOWANCE
# Cells added and moved against 3% of revision A's standard cells, and every macro in its place.
eco-allowance: $(ECO_DIR)/5_final.def
	python3 scripts/eco_allowance.py $(ECO_BASE_DIR)/14_final.def $(ECO_DIR)/5_final.def

# The check must fail on each bad case and on a missing layout, and pass the good one. The cases have ten
# standard cells, so they are judged at 20%, which allows two.
ECO_CASES = tests/cases/eco
eco-cases:
	$(expect_fail) "allowance" -- python3 scripts/eco_allowance.py --allowance 20 $(ECO_CASES)/base.def $(ECO_CASES)/moved_cells.def
	$(expect_fail) "macros" -- python3 scripts/eco_allowance.py --allowance 20 $(ECO_CASES)/base.def $(ECO_CASES)/moved_macro.def
	$(expect_fail) "function" -- python3 scripts/eco_allowance.py --allowance 20 $(ECO_CASES)/base.def $(ECO_CASES)/changed_function.def
	$(expect_fail) "eco allowance" -- python3 scripts/eco_allowance.py $(ECO_CASES)/base.def $(ECO_CASES)/missing.def
	python3 scripts/eco_allowance.py --allowance 20 $(ECO_CASES)/base.def $(ECO_CASES)/good.def
