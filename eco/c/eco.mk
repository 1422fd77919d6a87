# REVISION C FUNCTIONAL ECO
# The ECO starts from a copy of revision B's routed database and ends in its own folder. ECO_C_SPEF_DIR may
# name the parasitics folder of a sign-off run on revision B, whose extraction then replaces B's own. It is
# kept apart from SPEF_DIR, which names revision A's parasitics for B's own stages.
ECO_C_DIR ?= build/eco_c
ECO_C_BASE_DIR ?= build/eco
ECO_C_SPEF_DIR ?=

# The edit script reads 0_base.odb and writes 1_edit.odb in ECO_C_DIR. ECO_C_EDIT_INPUTS names any other
# file that it reads.
ECO_C_EDIT ?= eco/c/edit.tcl
ECO_C_EDIT_INPUTS ?=

ECO_C_LOG_DIR = $(ECO_C_DIR)/logs
ECO_C_SCRIPTS = eco/c/setup.tcl eco/setup.tcl flow/setup.tcl constraints/func_b.sdc

.PHONY: eco-c eco-c-base eco-c-edit eco-c-place eco-c-clock eco-c-scan eco-c-repair eco-c-route eco-c-finish \
    eco-c-allowance

eco-c: $(ECO_C_DIR)/uop_cache.gds
eco-c-base: $(ECO_C_DIR)/0_base.odb
eco-c-edit: $(ECO_C_DIR)/1_edit.odb
eco-c-place: $(ECO_C_DIR)/2_place.odb
eco-c-clock: $(ECO_C_DIR)/3_clock.odb
eco-c-scan: $(ECO_C_DIR)/4_scan.odb
eco-c-repair: $(ECO_C_DIR)/5_repair.odb
eco-c-route: $(ECO_C_DIR)/6_route.odb
eco-c-finish: $(ECO_C_DIR)/final.odb

# A stage that fails leaves no database behind, even where it saved one before its reports.
eco_c_stage = BUILD_DIR=$(ECO_C_DIR) ECO_DIR=$(ECO_C_DIR) ECO_C_BASE_DIR=$(ECO_C_BASE_DIR) SPEF_DIR=$(ECO_C_SPEF_DIR) \
    $(LAYOUT) $(2) > $(ECO_C_LOG_DIR)/$(1).log 2>&1 || { rm -f $@; exit 1; }

# STAGES
# The base stage also writes the record of B's cells and nets that the later stages compare against.
$(ECO_C_DIR)/0_base.odb: $(ECO_C_BASE_DIR)/5_final.odb $(ECO_C_BASE_DIR)/5_final.spef eco/c/base.tcl $(ECO_C_SCRIPTS)
	mkdir -p $(ECO_C_LOG_DIR)
	cp $< $@
	$(call eco_c_stage,base,eco/c/base.tcl)

$(ECO_C_DIR)/1_edit.odb: $(ECO_C_DIR)/0_base.odb $(ECO_C_EDIT) $(ECO_C_EDIT_INPUTS) $(ECO_C_SCRIPTS)
	$(call eco_c_stage,edit,$(ECO_C_EDIT))

$(ECO_C_DIR)/2_place.odb: $(ECO_C_DIR)/1_edit.odb eco/c/place.tcl $(ECO_C_SCRIPTS)
	$(call eco_c_stage,place,eco/c/place.tcl)

$(ECO_C_DIR)/3_clock.odb: $(ECO_C_DIR)/2_place.odb eco/c/clock.tcl $(ECO_C_SCRIPTS)
	$(call eco_c_stage,clock,eco/c/clock.tcl)

$(ECO_C_DIR)/4_scan.odb: $(ECO_C_DIR)/3_clock.odb eco/c/scan.tcl $(ECO_C_SCRIPTS)
	$(call eco_c_stage,scan,eco/c/scan.tcl)

$(ECO_C_DIR)/5_repair.odb: $(ECO_C_DIR)/4_scan.odb eco/c/repair.tcl eco/c/repairs.tcl $(ECO_C_SCRIPTS)
	$(call eco_c_stage,repair,eco/c/repair.tcl)

$(ECO_C_DIR)/6_route.odb: $(ECO_C_DIR)/5_repair.odb eco/c/route.tcl eco/c/routing.tcl eco/c/repairs.tcl $(ECO_C_SCRIPTS)
	$(call eco_c_stage,route,eco/c/route.tcl)

$(ECO_C_DIR)/final.odb: $(ECO_C_DIR)/6_route.odb eco/c/finish.tcl $(ECO_C_SCRIPTS)
	$(call eco_c_stage,finish,eco/c/finish.tcl)

$(ECO_C_DIR)/final.def $(ECO_C_DIR)/final.v $(ECO_C_DIR)/final.spef: $(ECO_C_DIR)/final.odb

$(ECO_C_DIR)/uop_cache.gds: $(ECO_C_DIR)/final.odb flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py $(ECO_C_DIR)/final.def $@ > $(ECO_C_LOG_DIR)/gds.log 2>&1

# ALLOWANCE
# Cells added and moved against 3% of revision B's standard cells, and every macro in its place.
eco-c-allowance: $(ECO_C_DIR)/final.def
	python3 scripts/eco_allowance.py $(ECO_C_BASE_DIR)/5_final.def $(ECO_C_DIR)/final.def
