# EQUIVALENCE
# eqcheck proves the placed netlist (or EQUIVALENCE_DB's), with its scan chains stitched, equal to the RTL in functional mode:
# scan_en and scan_mode are held at 0, and scan_out, which the RTL ties to 0, is taken off both sides.
# EQUIVALENCE_NETLIST may name a netlist to take in place of EQUIVALENCE_DB's, and EQUIVALENCE_REFERENCE a
# netlist to take in place of the RTL; two netlists are compared without the synthesis hints.
EQUIVALENCE_DIR ?= build/equivalence
EQUIVALENCE_NETLIST ?=
EQUIVALENCE_REFERENCE ?=
EQUIVALENCE_FLOW_DIR ?= build/flow
EQUIVALENCE_RTL_DIR ?= .
EQUIVALENCE_DB ?= $(EQUIVALENCE_FLOW_DIR)/9_detail_place.odb
EQUIVALENCE_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_SRAMS = fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32 fakeram_256x64
EQUIVALENCE_LIBRARIES = \
    $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE AO OA,$(EQUIVALENCE_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
      $(EQUIVALENCE_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(EQUIVALENCE_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach sram,$(EQUIVALENCE_SRAMS),$(EQUIVALENCE_NLDM)/$(sram).lib)

EQUIVALENCE_COMMA := ,
EQUIVALENCE_LIBRARY_LIST = $(subst ' ','$(EQUIVALENCE_COMMA) ',$(strip $(foreach library,$(EQUIVALENCE_LIBRARIES),'$(library)')))

# The RTL instantiates only sequential kit cells and the SRAMs.
REFERENCE_LIBRARIES = $(EQUIVALENCE_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach sram,$(EQUIVALENCE_SRAMS),$(EQUIVALENCE_NLDM)/$(sram).lib)

.PHONY: equivalence equivalence-cases

# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real folder
# with its inputs in in/. Only exit 0 passes.
equivalence:
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
ifeq ($(EQUIVALENCE_NETLIST),)
	NETLIST_DB=$(EQUIVALENCE_DB) NETLIST_OUT=$(EQUIVALENCE_DIR)/placed.v BUILD_DIR=$(EQUIVALENCE_FLOW_DIR) \
	  $(LAYOUT) scripts/write_netlist.tcl > $(EQUIVALENCE_DIR)/write_netlist.log 2>&1
else
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/placed.v
endif
	python3 scripts/remove_ports.py $(EQUIVALENCE_DIR)/placed.v $(EQUIVALENCE_DIR)/in/netlist.v --port scan_out
	gatesyn ref --top uop_cache $(addprefix --lib ,$(REFERENCE_LIBRARIES)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/reference_findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(addprefix $(EQUIVALENCE_RTL_DIR)/,$(RTL_FILES)) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1
# Findings of a kind that the job does not provide for (undriven nets, z, latches, initial values) stop the
# check until the job is set for them.
	@unexpected=$$(awk '$$1 !~ /^(wire|memory|module|file|box|warning|x)$$/' $(EQUIVALENCE_DIR)/reference_findings.txt); \
	  [ -z "$$unexpected" ] || { echo "$$unexpected" | head -n 20; echo "FAIL equivalence: the reference has findings of a new kind"; exit 1; }
ifeq ($(EQUIVALENCE_REFERENCE),)
	cp -r $(EQUIVALENCE_FLOW_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	sed "s|@LIBRARIES@|$(EQUIVALENCE_LIBRARY_LIST)|" tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
else
# The RTL's reference is kept for its list of boxes, which the netlist shares.
	python3 scripts/remove_ports.py $(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_DIR)/in/reference.v --port scan_out
	sed -e "s|@LIBRARIES@|$(EQUIVALENCE_LIBRARY_LIST)|" -e "s|^hints:.*|hints: []|" tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	grep -q '^hints: \[\]$$' $(EQUIVALENCE_DIR)/job.yaml || { echo "FAIL equivalence: the job keeps its hints"; exit 1; }
endif
	cd "$$(realpath $(EQUIVALENCE_DIR))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out eqcheck.log | tail -n 1; \
	  [ $$status -eq 0 ] || { echo "FAIL equivalence: eqcheck exit $$status, see $(EQUIVALENCE_DIR)/eqcheck.log"; exit 1; }; }

# An RTL copy whose APB error response is inverted must be found unequal to the same netlist.
equivalence-cases:
	rm -rf $(EQUIVALENCE_DIR)_cases && mkdir -p $(EQUIVALENCE_DIR)_cases/inverted_pslverr
	cp -r rtl $(EQUIVALENCE_DIR)_cases/inverted_pslverr/
	patch -s -d $(EQUIVALENCE_DIR)_cases/inverted_pslverr -p1 < tests/cases/equivalence/inverted_pslverr.patch
	$(expect_fail) "eqcheck exit 1" -- $(MAKE) --no-print-directory equivalence \
	    EQUIVALENCE_DIR=$(EQUIVALENCE_DIR)_cases/check EQUIVALENCE_RTL_DIR=$(EQUIVALENCE_DIR)_cases/inverted_pslverr

# RTL EQUIVALENCE OF THE SPEED GRADE
# eqcheck proves the grade's RTL equal to revision A's, register by register, in functional mode. Under
# paired registers it takes no reset, so the claim holds from any state and the resets are compared as inputs.
RTL_EQUIVALENCE_DIR ?= build/rtl_equivalence
RTL_EQUIVALENCE_GOLDEN ?= design.json
RTL_EQUIVALENCE_DESIGN ?= design_fast.json
RTL_EQUIVALENCE_RTL_DIR ?= .
RTL_EQUIVALENCE_JOB ?= tools/equivalence_rtl.yaml
RTL_EQUIVALENCE_GOLDEN_FILES = $(shell python3 scripts/rtl_files.py $(RTL_EQUIVALENCE_GOLDEN))
RTL_EQUIVALENCE_FILES = $(shell python3 scripts/rtl_files.py $(RTL_EQUIVALENCE_DESIGN))
RTL_EQUIVALENCE_LIBRARY_LIST = $(subst ' ','$(EQUIVALENCE_COMMA) ',$(strip $(foreach library,$(REFERENCE_LIBRARIES),'$(library)')))

rtl_reference = gatesyn ref --top uop_cache $(addprefix --lib ,$(REFERENCE_LIBRARIES)) \
    --findings $(RTL_EQUIVALENCE_DIR)/$(1)_findings.txt -o $(RTL_EQUIVALENCE_DIR)/in/$(1)_reference.v $(2) \
    > $(RTL_EQUIVALENCE_DIR)/$(1)_reference.log 2>&1

# eqcheck reads neither word cells nor x in a candidate, so Yosys takes both references to gate cells and
# sets their x to 0. Registers are kept, so that unread bits are compared too.
rtl_lower = yosys -q -l $(RTL_EQUIVALENCE_DIR)/$(1)_lower.log -p '$(foreach library,$(REFERENCE_LIBRARIES),read_liberty -lib $(library);) \
    read_verilog -icells $(RTL_EQUIVALENCE_DIR)/in/$(1)_reference.v; hierarchy -top uop_cache; techmap; setundef -zero; \
    setattr -set keep 1 t:$$_DFF_P_; opt_clean; write_verilog -noattr -noexpr $(RTL_EQUIVALENCE_DIR)/in/$(1).v' > /dev/null

.PHONY: rtl-equivalence rtl-equivalence-cases

rtl-equivalence:
	rm -rf $(RTL_EQUIVALENCE_DIR) && mkdir -p $(RTL_EQUIVALENCE_DIR)/in
	$(call rtl_reference,golden,$(RTL_EQUIVALENCE_GOLDEN_FILES))
	$(call rtl_reference,candidate,$(addprefix $(RTL_EQUIVALENCE_RTL_DIR)/,$(RTL_EQUIVALENCE_FILES)))
	@for side in golden candidate; do \
	  unexpected=$$(awk '$$1 !~ /^(wire|memory|module|file|box|warning|x)$$/' $(RTL_EQUIVALENCE_DIR)/$${side}_findings.txt); \
	  [ -z "$$unexpected" ] || { echo "$$unexpected" | head -n 20; echo "FAIL rtl-equivalence: the $$side reference has findings of a new kind"; exit 1; }; \
	done
# Setting x to 0 is sound only where both sides hold the same x, so the x constants and variable selects
# of the two references must match.
	@for side in golden candidate; do \
	  grep -o "[0-9]*'[bh][0-9a-fx]*x[0-9a-fx]*\|[$$]shiftx " $(RTL_EQUIVALENCE_DIR)/in/$${side}_reference.v | sort | uniq -c \
	    > $(RTL_EQUIVALENCE_DIR)/$${side}_x_sites.txt; \
	done
	@diff $(RTL_EQUIVALENCE_DIR)/golden_x_sites.txt $(RTL_EQUIVALENCE_DIR)/candidate_x_sites.txt \
	  || { echo "FAIL rtl-equivalence: the references differ in their x sites"; exit 1; }
	$(call rtl_lower,golden)
	$(call rtl_lower,candidate)
	sed "s|@LIBRARIES@|$(RTL_EQUIVALENCE_LIBRARY_LIST)|" $(RTL_EQUIVALENCE_JOB) > $(RTL_EQUIVALENCE_DIR)/job.yaml
	cd "$$(realpath $(RTL_EQUIVALENCE_DIR))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out eqcheck.log | tail -n 1; \
	  [ $$status -eq 0 ] || { echo "FAIL rtl-equivalence: eqcheck exit $$status, see $(RTL_EQUIVALENCE_DIR)/eqcheck.log"; exit 1; }; }

# Copies of the grade's RTL must be found unequal to revision A: one whose queue count takes the wrong case
# of rename_ready, one whose queue count resets to x, which setting x to 0 alone would let pass, and one
# with bit 66 of queue entry 1 stuck at 1 as it shifts into entry 0, a mutant that the bench lets survive.
rtl-equivalence-cases:
	rm -rf $(RTL_EQUIVALENCE_DIR)_cases
	for case in swapped_queue_count undefined_queue_count stuck_entry_bit; do \
	  mkdir -p $(RTL_EQUIVALENCE_DIR)_cases/$$case && cp -r rtl $(RTL_EQUIVALENCE_DIR)_cases/$$case/ && \
	  patch -s -d $(RTL_EQUIVALENCE_DIR)_cases/$$case -p1 < tests/cases/equivalence/$$case.patch || exit 1; \
	done
	$(expect_fail) "rtl-equivalence: eqcheck exit 1" -- $(MAKE) --no-print-directory rtl-equivalence \
	    RTL_EQUIVALENCE_DIR=$(RTL_EQUIVALENCE_DIR)_cases/swapped_check RTL_EQUIVALENCE_RTL_DIR=$(RTL_EQUIVALENCE_DIR)_cases/swapped_queue_count
	$(expect_fail) "rtl-equivalence: the references differ in their x sites" -- $(MAKE) --no-print-directory rtl-equivalence \
	    RTL_EQUIVALENCE_DIR=$(RTL_EQUIVALENCE_DIR)_cases/undefined_check RTL_EQUIVALENCE_RTL_DIR=$(RTL_EQUIVALENCE_DIR)_cases/undefined_queue_count
	$(expect_fail) "rtl-equivalence: eqcheck exit 1" -- $(MAKE) --no-print-directory rtl-equivalence \
	    RTL_EQUIVALENCE_DIR=$(RTL_EQUIVALENCE_DIR)_cases/stuck_check RTL_EQUIVALENCE_RTL_DIR=$(RTL_EQUIVALENCE_DIR)_cases/stuck_entry_bit

# The tools that the flow names, present on the machine.
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
