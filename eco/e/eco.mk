# REVISION E INTEGRATION STEPPING
# Revision E pads hold in every mode and puts back the spare cells that D1 used, on a copy of D1's final
# database in its own folder, with D1's function and RTL. Its timing stages read the parasitics of a
# sign-off run on D1 (ECO_E_SPEF_DIR), which its hold margins were measured on. The clock check is D's, and
# the scan, routing and finishing stages are C's, run on E's folder.
ECO_E_DIR ?= build/eco_e
ECO_E_BASE_DIR ?= $(ECO_D1_DIR)
ECO_E_SPEF_DIR ?= build/signoff/uop_cache_d1/parasitics

ECO_E_LOG_DIR = $(ECO_E_DIR)/logs
ECO_E_SCRIPTS = eco/d/setup.tcl eco/c/setup.tcl eco/setup.tcl flow/setup.tcl constraints/func_b.sdc

.PHONY: eco-e eco-e-base eco-e-spares eco-e-place eco-e-clock eco-e-scan eco-e-hold eco-e-route eco-e-finish \
    eco-e-allowance

eco-e: $(ECO_E_DIR)/uop_cache.gds
eco-e-base: $(ECO_E_DIR)/0_base.odb
eco-e-spares: $(ECO_E_DIR)/1_edit.odb
eco-e-place: $(ECO_E_DIR)/2_place.odb
eco-e-clock: $(ECO_E_DIR)/3_clock.odb
eco-e-scan: $(ECO_E_DIR)/4_scan.odb
eco-e-hold: $(ECO_E_DIR)/5_repair.odb
eco-e-route: $(ECO_E_DIR)/6_route.odb
eco-e-finish: $(ECO_E_DIR)/final.odb

# A stage that fails leaves no database behind, even where it saved one before its reports.
eco_e_stage = BUILD_DIR=$(ECO_E_DIR) ECO_DIR=$(ECO_E_DIR) ECO_C_BASE_DIR=$(ECO_E_BASE_DIR) ECO_BASE_NAME=final \
    ECO_REVISION=E ECO_ALLOWANCE_PERCENT=3 SPEF_DIR=$(ECO_E_SPEF_DIR) \
    $(LAYOUT) $(2) > $(ECO_E_LOG_DIR)/$(1).log 2>&1 || { rm -f $@; exit 1; }

# STAGES
$(ECO_E_DIR)/0_base.odb: $(ECO_E_BASE_DIR)/final.odb $(ECO_E_BASE_DIR)/final.spef $(ECO_E_SPEF_DIR)/SS.spef \
    $(ECO_E_SPEF_DIR)/FF.spef eco/c/base.tcl $(ECO_E_SCRIPTS)
	mkdir -p $(ECO_E_LOG_DIR)
	cp $< $@
	$(call eco_e_stage,base,eco/c/base.tcl)

$(ECO_E_DIR)/1_edit.odb: $(ECO_E_DIR)/0_base.odb eco/e/spares.tcl $(ECO_E_SCRIPTS)
	$(call eco_e_stage,spares,eco/e/spares.tcl)

$(ECO_E_DIR)/2_place.odb: $(ECO_E_DIR)/1_edit.odb eco/e/place.tcl $(ECO_E_SCRIPTS)
	$(call eco_e_stage,place,eco/e/place.tcl)

$(ECO_E_DIR)/3_clock.odb: $(ECO_E_DIR)/2_place.odb eco/d/clock.tcl $(ECO_E_SCRIPTS)
	$(call eco_e_stage,clock,eco/d/clock.tcl)

$(ECO_E_DIR)/4_scan.odb: $(ECO_E_DIR)/3_clock.odb eco/c/scan.tcl $(ECO_E_SCRIPTS)
	$(call eco_e_stage,scan,eco/c/scan.tcl)

$(ECO_E_DIR)/5_repair.odb: $(ECO_E_DIR)/4_scan.odb eco/e/hold.tcl eco/e/setup.tcl eco/c/repairs.tcl \
    constraints/capture_b.sdc $(ECO_E_SCRIPTS)
	$(call eco_e_stage,hold,eco/e/hold.tcl)

$(ECO_E_DIR)/6_route.odb: $(ECO_E_DIR)/5_repair.odb eco/c/route.tcl eco/c/routing.tcl eco/c/repairs.tcl $(ECO_E_SCRIPTS)
	$(call eco_e_stage,route,eco/c/route.tcl)

$(ECO_E_DIR)/final.odb: $(ECO_E_DIR)/6_route.odb eco/c/finish.tcl $(ECO_E_SCRIPTS)
	$(call eco_e_stage,finish,eco/c/finish.tcl)

$(ECO_E_DIR)/final.def $(ECO_E_DIR)/final.v $(ECO_E_DIR)/final.spef: $(ECO_E_DIR)/final.odb

$(ECO_E_DIR)/uop_cache.gds: $(ECO_E_DIR)/final.odb flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py $(ECO_E_DIR)/final.def $@ > $(ECO_E_LOG_DIR)/gds.log 2>&1

# ALLOWANCE
# Cells added and moved together against 3% of D1's standard cells, and every macro in its place.
eco-e-allowance: $(ECO_E_DIR)/final.def
	python3 scripts/eco_allowance.py $(ECO_E_BASE_DIR)/final.def $(ECO_E_DIR)/final.def --allowance 3
