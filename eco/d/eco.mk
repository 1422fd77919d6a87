# REVISION D SPARE CELLS
# Revision D adds spare cells to a copy of revision C's final database in its own folder, with C's function
# and RTL. Its timing stages read the parasitics of a sign-off run on C (ECO_D_SPEF_DIR), and the base stage
# compares against C's own extraction. The scan, repair, routing and finishing stages are C's, run on D's
# folder.
ECO_D_DIR ?= build/eco_d
ECO_D_BASE_DIR ?= build/eco_c
ECO_D_SPEF_DIR ?= build/signoff/uop_cache_c/parasitics

ECO_D_LOG_DIR = $(ECO_D_DIR)/logs
ECO_D_SCRIPTS = eco/d/setup.tcl eco/c/setup.tcl eco/setup.tcl flow/setup.tcl constraints/func_b.sdc

.PHONY: eco-d eco-d-base eco-d-edit eco-d-place eco-d-clock eco-d-scan eco-d-repair eco-d-route eco-d-finish \
    eco-d-allowance

eco-d: $(ECO_D_DIR)/uop_cache.gds
eco-d-base: $(ECO_D_DIR)/0_base.odb
eco-d-edit: $(ECO_D_DIR)/1_edit.odb
eco-d-place: $(ECO_D_DIR)/2_place.odb
eco-d-clock: $(ECO_D_DIR)/3_clock.odb
eco-d-scan: $(ECO_D_DIR)/4_scan.odb
eco-d-repair: $(ECO_D_DIR)/5_repair.odb
eco-d-route: $(ECO_D_DIR)/6_route.odb
eco-d-finish: $(ECO_D_DIR)/final.odb

# A stage that fails leaves no database behind, even where it saved one before its reports.
eco_d_stage = BUILD_DIR=$(ECO_D_DIR) ECO_DIR=$(ECO_D_DIR) ECO_C_BASE_DIR=$(ECO_D_BASE_DIR) ECO_BASE_NAME=final \
    ECO_REVISION=D ECO_ALLOWANCE_PERCENT=2 SPEF_DIR=$(ECO_D_SPEF_DIR) \
    $(LAYOUT) $(2) > $(ECO_D_LOG_DIR)/$(1).log 2>&1 || { rm -f $@; exit 1; }

# STAGES
$(ECO_D_DIR)/0_base.odb: $(ECO_D_BASE_DIR)/final.odb $(ECO_D_BASE_DIR)/final.spef eco/c/base.tcl $(ECO_D_SCRIPTS)
	mkdir -p $(ECO_D_LOG_DIR)
	cp $< $@
	$(call eco_d_stage,base,eco/c/base.tcl)

$(ECO_D_DIR)/1_edit.odb: $(ECO_D_DIR)/0_base.odb eco/d/spares.tcl $(ECO_D_SCRIPTS)
	$(call eco_d_stage,spares,eco/d/spares.tcl)

$(ECO_D_DIR)/2_place.odb: $(ECO_D_DIR)/1_edit.odb eco/d/place.tcl $(ECO_D_SCRIPTS)
	$(call eco_d_stage,place,eco/d/place.tcl)

$(ECO_D_DIR)/3_clock.odb: $(ECO_D_DIR)/2_place.odb eco/d/clock.tcl $(ECO_D_SCRIPTS)
	$(call eco_d_stage,clock,eco/d/clock.tcl)

$(ECO_D_DIR)/4_scan.odb: $(ECO_D_DIR)/3_clock.odb eco/c/scan.tcl $(ECO_D_SCRIPTS)
	$(call eco_d_stage,scan,eco/c/scan.tcl)

$(ECO_D_DIR)/5_repair.odb: $(ECO_D_DIR)/4_scan.odb eco/c/repair.tcl eco/c/repairs.tcl $(ECO_D_SCRIPTS)
	$(call eco_d_stage,repair,eco/c/repair.tcl)

$(ECO_D_DIR)/6_route.odb: $(ECO_D_DIR)/5_repair.odb eco/c/route.tcl eco/c/routing.tcl eco/c/repairs.tcl $(ECO_D_SCRIPTS)
	$(call eco_d_stage,route,eco/c/route.tcl)

$(ECO_D_DIR)/final.odb: $(ECO_D_DIR)/6_route.odb eco/c/finish.tcl $(ECO_D_SCRIPTS)
	$(call eco_d_stage,finish,eco/c/finish.tcl)

$(ECO_D_DIR)/final.def $(ECO_D_DIR)/final.v $(ECO_D_DIR)/final.spef: $(ECO_D_DIR)/final.odb

$(ECO_D_DIR)/uop_cache.gds: $(ECO_D_DIR)/final.odb flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py $(ECO_D_DIR)/final.def $@ > $(ECO_D_LOG_DIR)/gds.log 2>&1

# ALLOWANCE
# Spare and repair cells against 2% of revision C's standard cells; no cell of C moves and every macro is in
# its place.
eco-d-allowance: $(ECO_D_DIR)/final.def
	python3 scripts/eco_allowance.py $(ECO_D_BASE_DIR)/final.def $(ECO_D_DIR)/final.def --allowance 2 --no-moves
