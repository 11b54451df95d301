TOP      := knutsford_qm
BUILD    := build/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

.DEFAULT_GOAL := all

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# SOURCES
# The file list comes from design.json; RTL_FILES on the command line overrides it.
DESIGN_JSON  := design.json
json_list     = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); print(" ".join(d.get("$(1)") or []))' 2>/dev/null)
RTL_FILES    ?= $(call json_list,files)
RTL_INCLUDES ?= $(call json_list,inc)
RTL_DEFINES  ?= $(call json_list,defines)

FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff

# KIT
LIB_DIR   := $(PLATFORM)/lib/NLDM
VT_TAGS   := R L SL
cell_libs  = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
SLOW_CELL_LIBS := $(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),SS))
FAST_CELL_LIBS := $(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),FF))
MACROS    := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 \
             fakeregfile_64x64 fakeregfile_32x46
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
FAST_MACRO_LIBS := $(foreach m,$(MACROS),$(BUILD)/kit/$(m)_fast.lib)
TECH_LEF  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)

# Flops without a scan twin (DFFHQx4, DFFLQx4) are kept out, as are scan flops and latches, which
# only the scan stages place. The platform's bar on the smallest drive strengths stays.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*

SLVT_MAX_PCT := 32
export SLVT_MAX_PCT PNR_HOOK TOP THREADS PLATFORM FUNC_SDC SHIFT_SDC SIGNOFF_SDC_DIR
export RTL_FILES RTL_INCLUDES RTL_DEFINES DONT_USE
export SYNTH_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export CELL_LIBS := $(SLOW_CELL_LIBS)
export FAST_CELL_LIBS FAST_MACRO_LIBS
export BUILD_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)/synth

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not their dates. Each stamp is rewritten only
# when its content differs, and the stage's result depends on the stamp alone.
define stamp
	@mkdir -p $(@D)
	@{ $(foreach f,$(1),sha256sum $(f);) echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_HOOK)

.PHONY: all synth floorplan scan_swap pdn global_place scan_stitch place cts route final \
        ci ci_flow check_floorplan check_floorplan_bad equiv early clean FORCE

all: place

# SYNTHESIS
SYNTH_NET := $(SYNTH_DIR)/$(TOP).v
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(SYNTH_RUN) $(DONT_USE) $(VT_TAGS) $(RTL_DEFINES) $(SLVT_MAX_PCT))

$(SYNTH_NET): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NET)

# LAYOUT STAGES
# stage NAME, INPUT, MORE: flow/NAME.tcl reads INPUT and writes build/flow/NAME/. MORE are further
# inputs that are built first and hashed too.
define stage
$(BUILD)/$(1)/inputs.sha: FORCE | $(2) $(3)
	$$(call stamp,$(2) $(3) flow/$(1).tcl $$(FLOW_COMMON),$$(PNR_VERSION) $$(PNR_RUN))
$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	STAGE=$(1) $$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log
$(1): $(BUILD)/$(1)/$(TOP).odb
endef

stage_odb = $(BUILD)/$(1)/$(TOP).odb

# The memories have one Liberty view. The fast corner reads a run-time copy under another library
# name, since a library can be read only once in a session.
$(BUILD)/kit/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed 's/^library *( *$*)/library ($*_fast)/' $< > $@

$(eval $(call stage,floorplan,$(SYNTH_NET)))
$(eval $(call stage,scan_swap,$(call stage_odb,floorplan)))
$(eval $(call stage,pdn,$(call stage_odb,scan_swap)))
$(eval $(call stage,global_place,$(call stage_odb,pdn)))
$(eval $(call stage,scan_stitch,$(call stage_odb,global_place)))
$(eval $(call stage,place,$(call stage_odb,scan_stitch)))
$(eval $(call stage,cts,$(call stage_odb,place),$(FAST_MACRO_LIBS)))
$(eval $(call stage,route,$(call stage_odb,cts),$(FAST_MACRO_LIBS)))
$(eval $(call stage,final,$(call stage_odb,route),$(FAST_MACRO_LIBS)))

# CHECKS
# The floor plan is held to its targets at the floor plan, and with the chains once they are stitched.
CHECK_STAGES := floorplan scan_stitch
check_floorplan: $(BUILD)/scan_stitch/$(TOP).odb
	$(foreach s,$(CHECK_STAGES),CHECK_STAGE=$(s) PNR_HOOK= $(PNR_SCRIPT) scripts/check_floorplan.tcl \
	    2>&1 | tee $(BUILD)/check_floorplan_$(s).log;)

# The bad case must make the check fail at both stages; this target fails if either passes.
check_floorplan_bad: $(BUILD)/scan_stitch/$(TOP).odb
	@for s in $(CHECK_STAGES); do \
	    if CHECK_STAGE=$$s PNR_HOOK= CHECK_CASE=tests/cases/floorplan_bad.tcl $(PNR_SCRIPT) scripts/check_floorplan.tcl \
	        > $(BUILD)/check_floorplan_bad_$$s.log 2>&1; then \
	        echo "check_floorplan passed the bad case at $$s"; exit 1; fi; \
	    grep -q '^[1-9][0-9]* failed$$' $(BUILD)/check_floorplan_bad_$$s.log || \
	        { echo "check_floorplan did not run to its end on the bad case at $$s"; exit 1; }; \
	    grep '^FAIL' $(BUILD)/check_floorplan_bad_$$s.log; done

# EQUIVALENCE
# The last netlist of the CI flow against the RTL.
equiv: $(BUILD)/place/$(TOP).odb
	$(EQUIV_JOB) $(BUILD)/place/$(TOP).v $(BUILD)/equiv 2>&1 | tee $(BUILD)/equiv.log

ci_flow: place check_floorplan check_floorplan_bad equiv

ci: ci_flow

# SIGN-OFF
# The constraints and taps of the placed block, before routing.
early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def

STAGES := floorplan scan_swap pdn global_place scan_stitch place cts route final
clean:
	rm -rf $(addprefix $(BUILD)/,synth kit equiv $(STAGES)) $(BUILD)/*.log

FORCE:
