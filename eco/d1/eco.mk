# REVISION D1 METAL-ONLY CHANGE
# Revision D1 builds the sticky refused bit from D's spare cells on a copy of D's final database: the edit
# rewires spares and one read data input, and the routing stage routes the touched nets on M2 to M7. No cell
# is added, removed, moved or resized, and the fill stays D's. The stages time on D's own extraction, so that
# D1 can be built beside D's sign-off; ECO_D1_SPEF_DIR may name the parasitics of a sign-off run on D instead.
ECO_D1_DIR ?= build/eco_d1
ECO_D1_BASE_DIR ?= $(ECO_D_DIR)
ECO_D1_SPEF_DIR ?=

ECO_D1_LOG_DIR = $(ECO_D1_DIR)/logs
ECO_D1_SCRIPTS = eco/d/setup.tcl eco/c/setup.tcl eco/setup.tcl flow/setup.tcl constraints/func_b.sdc

.PHONY: eco-d1 eco-d1-base eco-d1-edit eco-d1-route eco-d1-finish eco-d1-trial

eco-d1: $(ECO_D1_DIR)/uop_cache.gds
eco-d1-base: $(ECO_D1_DIR)/0_base.odb
eco-d1-edit: $(ECO_D1_DIR)/1_edit.odb
eco-d1-route: $(ECO_D1_DIR)/2_route.odb
eco-d1-finish: $(ECO_D1_DIR)/final.odb

eco_d1_stage = BUILD_DIR=$(ECO_D1_DIR) ECO_DIR=$(ECO_D1_DIR) ECO_C_BASE_DIR=$(ECO_D1_BASE_DIR) ECO_BASE_NAME=final \
    ECO_REVISION=D1 ECO_ALLOWANCE_PERCENT=0 SPEF_DIR=$(ECO_D1_SPEF_DIR) \
    $(LAYOUT) $(2) > $(ECO_D1_LOG_DIR)/$(1).log 2>&1 || { rm -f $@; exit 1; }

# STAGES
$(ECO_D1_DIR)/0_base.odb: $(ECO_D1_BASE_DIR)/final.odb $(ECO_D1_BASE_DIR)/final.spef eco/c/base.tcl $(ECO_D1_SCRIPTS)
	mkdir -p $(ECO_D1_LOG_DIR)
	cp $< $@
	$(call eco_d1_stage,base,eco/c/base.tcl)

$(ECO_D1_DIR)/1_edit.odb: $(ECO_D1_DIR)/0_base.odb eco/d1/edit.tcl $(ECO_D1_SCRIPTS)
	$(call eco_d1_stage,edit,eco/d1/edit.tcl)

$(ECO_D1_DIR)/2_route.odb: $(ECO_D1_DIR)/1_edit.odb eco/d1/route.tcl eco/c/routing.tcl $(ECO_D1_SCRIPTS)
	$(call eco_d1_stage,route,eco/d1/route.tcl)

$(ECO_D1_DIR)/final.odb: $(ECO_D1_DIR)/2_route.odb eco/d1/finish.tcl $(ECO_D1_SCRIPTS)
	$(call eco_d1_stage,finish,eco/d1/finish.tcl)

$(ECO_D1_DIR)/final.def $(ECO_D1_DIR)/final.v $(ECO_D1_DIR)/final.spef: $(ECO_D1_DIR)/final.odb

$(ECO_D1_DIR)/uop_cache.gds: $(ECO_D1_DIR)/final.odb flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py $(ECO_D1_DIR)/final.def $@ > $(ECO_D1_LOG_DIR)/gds.log 2>&1

# TRIAL MAPPING
# D1's edit on D's placed spares, before D is routed, to show that the groups near the core registers can
# build the change. It is not timed.
ECO_D1_TRIAL_DIR ?= build/eco_d1_trial
eco_d1_trial_stage = BUILD_DIR=$(ECO_D1_TRIAL_DIR) ECO_DIR=$(ECO_D1_TRIAL_DIR) ECO_C_BASE_DIR=$(ECO_D_BASE_DIR) \
    ECO_BASE_NAME=final ECO_REVISION=D1 ECO_ALLOWANCE_PERCENT=0 SPEF_DIR=$(ECO_D_SPEF_DIR) ECO_D1_TIMED=0 \
    $(LAYOUT) $(1) > $(ECO_D1_TRIAL_DIR)/logs/$(notdir $(basename $(1))).log 2>&1

eco-d1-trial: $(ECO_D_DIR)/2_place.odb eco/d1/edit.tcl $(ECO_D1_SCRIPTS)
	rm -rf $(ECO_D1_TRIAL_DIR) && mkdir -p $(ECO_D1_TRIAL_DIR)/logs
	cp $< $(ECO_D1_TRIAL_DIR)/0_base.odb
	$(call eco_d1_trial_stage,eco/c/base.tcl)
	$(call eco_d1_trial_stage,eco/d1/edit.tcl) || { tail -n 5 $(ECO_D1_TRIAL_DIR)/logs/edit.log; exit 1; }
	grep -E "^(gate|load|flop|the change|ECO D1)" $(ECO_D1_TRIAL_DIR)/logs/edit.log
