# HAND-OFF VIEWS
# Revision A is taken from the flow's build folder, the later revisions from their ECOs' and the 1 GHz grade from its own. Each view is
# written in its own session, and the timing models and SPEF in one session a corner.
BUILD_DIR ?= build/flow
VIEWS_DIR ?= build/views
ECO_DIR ?= build/eco
ECO_DB ?= $(ECO_DIR)/5_final.odb
ECO_C_DIR ?= build/eco_c
ECO_D_DIR ?= build/eco_d
ECO_D1_DIR ?= build/eco_d1
ECO_E_DIR ?= build/eco_e
VIEWS_CORNERS = ss tt ff
VIEWS_FILES = uop_cache.gds uop_cache.lef uop_cache.v uop_cache_func.sdc uop_cache_shift.sdc \
    $(foreach corner,$(VIEWS_CORNERS),uop_cache_$(corner).lib uop_cache_$(corner).spef)

.PHONY: views views-a views-b views-c views-d views-d1 views-e views-fast views-cases

views: views-a views-b views-c views-d views-d1 views-e views-fast

# Arguments: revision, its build folder, its routed database, its functional SDC, its shift SDC, and the
# check's options.
define views_rules
$(VIEWS_DIR)/$(1)/uop_cache.gds: $(2)/uop_cache.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/uop_cache_func.sdc: $(4)
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/uop_cache_shift.sdc: $(5)
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/uop_cache.lef: $(3) flow/abstract.tcl flow/setup.tcl
	mkdir -p $$(@D)/logs
	VIEWS_DB=$$< VIEWS_LEF=$$@ BUILD_DIR=$(2) $(LAYOUT) flow/abstract.tcl > $$(@D)/logs/abstract.log 2>&1

# Taps and fillers have no function and no timing view, so the netlist leaves them out.
$(VIEWS_DIR)/$(1)/uop_cache.v: $(3) scripts/write_netlist.tcl flow/setup.tcl
	mkdir -p $$(@D)/logs
	NETLIST_DB=$$< NETLIST_OUT=$$@ BUILD_DIR=$(2) $(LAYOUT) scripts/write_netlist.tcl > $$(@D)/logs/netlist.log 2>&1

# The timing models are written without the inputs' driving cell, which the model would otherwise add to
# every arc from a port, the clock's included.
$(VIEWS_DIR)/$(1)/logs/model.sdc: $(4)
	mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$< > $$@

$(VIEWS_DIR)/$(1)/uop_cache_%.spef $(VIEWS_DIR)/$(1)/uop_cache_%.lib: \
    $(3) $(VIEWS_DIR)/$(1)/logs/model.sdc flow/views.tcl
	VIEWS_CORNER=$$* VIEWS_DB=$$< VIEWS_SDC=$(VIEWS_DIR)/$(1)/logs/model.sdc VIEWS_DIR=$(VIEWS_DIR)/$(1) \
	    $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/$(1)/logs/views_$$*.log 2>&1

views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/,$(VIEWS_FILES)) scripts/check_views.py
	python3 scripts/check_views.py $(VIEWS_DIR)/$(1) $(6)
endef

$(eval $(call views_rules,a,$(BUILD_DIR),$(BUILD_DIR)/14_final.odb,constraints/func.sdc,constraints/shift.sdc))
$(eval $(call views_rules,b,$(ECO_DIR),$(ECO_DB),constraints/func_b.sdc,constraints/shift_b.sdc))
$(eval $(call views_rules,c,$(ECO_C_DIR),$(ECO_C_DIR)/final.odb,constraints/func_b.sdc,constraints/shift_b.sdc))
$(eval $(call views_rules,d,$(ECO_D_DIR),$(ECO_D_DIR)/final.odb,constraints/func_b.sdc,constraints/shift_b.sdc))
$(eval $(call views_rules,d1,$(ECO_D1_DIR),$(ECO_D1_DIR)/final.odb,constraints/func_b.sdc,constraints/shift_b.sdc))
$(eval $(call views_rules,e,$(ECO_E_DIR),$(ECO_E_DIR)/final.odb,constraints/func_b.sdc,constraints/shift_b.sdc,--capture))
$(eval $(call views_rules,fast,$(FAST_DIR),$(FAST_DIR)/14_final.odb,constraints/func_fast.sdc,constraints/shift_fast.sdc))

# Revision E also hands over its capture constraints.
$(VIEWS_DIR)/e/uop_cache_capture.sdc: constraints/capture_b.sdc
	mkdir -p $(@D)
	cp $< $@

views-e: $(VIEWS_DIR)/e/uop_cache_capture.sdc

# The check must fail on a folder with a missing, an empty and a wrong-corner view, and without the capture
# constraints where the revision has them.
views-cases:
	$(expect_fail) "missing" -- python3 scripts/check_views.py tests/cases/views/bad
	$(expect_fail) "empty" -- python3 scripts/check_views.py tests/cases/views/bad
	$(expect_fail) "corner" -- python3 scripts/check_views.py tests/cases/views/bad
	$(expect_fail) "uop_cache_capture.sdc is missing" -- python3 scripts/check_views.py tests/cases/views/bad --capture
	$(expect_fail) "missing" -- python3 scripts/check_views.py tests/cases/views/absent
