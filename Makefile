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

# SPEED GRADES
# One layout serves both grades and is closed at the faster one, so the flow and synthesis read the
# 1 GHz constraints. Those and the 1 GHz design file are the 900 MHz ones with clk_core's period
# changed and the period on every bench run: make grade_files writes them.
GRADE_PERIOD_PS := 1000
FUNC_SDC_900    := constraints/func.sdc
DESIGN_JSON_900 := design.json
FUNC_SDC        := constraints/func_1ghz.sdc
DESIGN_JSON_1GHZ := design_1ghz.json
SHIFT_SDC := constraints/shift.sdc
GRADE_DIR  = $(BUILD)/grade
grade_files_into = python3 scripts/grade_files.py --sdc $(FUNC_SDC_900) --design $(DESIGN_JSON_900) \
    --period-ps $(GRADE_PERIOD_PS) --sdc-out $(1) --design-out $(2) --sdc-name $(FUNC_SDC)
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

.PHONY: all synth floorplan scan_swap pdn global_place scan_stitch spares place cts route eco final \
        gds image clock_report clock_report_bad \
        ci ci_flow check_floorplan check_floorplan_bad equiv early clean FORCE

all: place

# GRADE FILES
# make grade_files writes the committed 1 GHz constraints and design file; built_views writes the same
# into the build, where sign-off's rebuilt check compares them.
.PHONY: grade_files
grade_files: scripts/grade_files.py $(FUNC_SDC_900) $(DESIGN_JSON_900)
	$(call grade_files_into,$(FUNC_SDC),$(DESIGN_JSON_1GHZ))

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

# With CHECK_BUILT set, a check target drops its prerequisites and reads what is built, so that it
# never remakes the flow.
built = $(if $(CHECK_BUILT),,$(1))

# The memories have one Liberty view. The fast corner reads a run-time copy under another library
# name, since a library can be read only once in a session.
$(BUILD)/kit/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed 's/^library *( *$*)/library ($*_fast)/' $< > $@

$(eval $(call stage,floorplan,$(SYNTH_NET),views/$(TOP).lef))
$(eval $(call stage,scan_swap,$(call stage_odb,floorplan)))
$(eval $(call stage,pdn,$(call stage_odb,scan_swap)))
$(eval $(call stage,global_place,$(call stage_odb,pdn)))
$(eval $(call stage,scan_stitch,$(call stage_odb,global_place)))
$(eval $(call stage,spares,$(call stage_odb,scan_stitch)))
$(eval $(call stage,place,$(call stage_odb,spares)))
$(eval $(call stage,cts,$(call stage_odb,place),$(FAST_MACRO_LIBS) flow/clock_taps.tcl))
$(eval $(call stage,route,$(call stage_odb,cts),$(FAST_MACRO_LIBS)))
$(eval $(call stage,eco,$(call stage_odb,route),$(FAST_MACRO_LIBS) flow/clock_taps.tcl))
$(eval $(call stage,final,$(call stage_odb,eco),$(FAST_MACRO_LIBS)))

# LAYOUT FOR HAND-OFF
# The final DEF is streamed with the platform's layer map and merged with the cells' own layouts.
# The memories have no layout in the kit and stay empty cells.
LYT             := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
FINAL_DEF       := $(BUILD)/final/$(TOP).def
FINAL_GDS       := $(BUILD)/final/$(TOP).gds
FINAL_IMAGE     := $(BUILD)/final/$(TOP).png

$(FINAL_GDS): $(BUILD)/final/$(TOP).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd tech=$(LYT) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(BUILD)/final/gds.log

gds: $(FINAL_GDS)

$(FINAL_IMAGE): $(BUILD)/final/$(TOP).odb scripts/layout_image.tcl
	IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_WIDTH=800 IMAGE_NETS="$(IMAGE_NETS)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_image.tcl 2>&1 | tee $(BUILD)/final/image.log

image: $(FINAL_IMAGE)

# CLOCK TREE
# Parasitics of the final block for hand-off, extracted from its DEF with the platform's rules and
# via resistances, as the sign-off extracts them. One extraction serves SS, TT and FF. OpenROAD's
# extractor runs this step because the router's own gave 14% more net capacitance than the sign-off.
.PHONY: spef
CORNER_SPEF := $(foreach corner,SS TT FF,$(BUILD)/final/$(TOP)_$(corner).spef)
$(CORNER_SPEF) &: $(call built,$(BUILD)/final/$(TOP).odb) scripts/extract.tcl
	PNR_HOOK= openroad -exit -no_init -no_splash scripts/extract.tcl 2>&1 | tee $(BUILD)/final/extract.log

spef: $(CORNER_SPEF)

# Insertion delay and skew of every region on those parasitics, judged at SS and listed at TT and
# FF. The memories have one view, read at every corner. The bad case asks for 10 ps, which the
# report must refuse.
clock_libs   = $(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),$(1))) $(MACRO_LIBS)
CLOCK_REPORT = CLOCK_STAGE=final PNR_HOOK= $(PNR_SCRIPT) scripts/clock_report.tcl
clock_report: $(CORNER_SPEF)
	$(foreach corner,SS TT FF,CLOCK_CORNER=$(corner) CLOCK_LIBS="$(call clock_libs,$(corner))" $(CLOCK_REPORT) \
	    2>&1 | tee $(BUILD)/final/clock_report_$(corner).log;)

clock_report_bad: $(CORNER_SPEF)
	@if CLOCK_CORNER=SS CLOCK_LIBS="$(call clock_libs,SS)" CLOCK_INSERTION_PS=10 CLOCK_SKEW_PS=10 $(CLOCK_REPORT) \
	    > $(BUILD)/final/clock_report_bad.log 2>&1; then \
	    echo "clock_report passed targets of 10 ps"; exit 1; fi
	@grep -q '^[1-9][0-9]* clock targets missed$$' $(BUILD)/final/clock_report_bad.log || \
	    { echo "clock_report did not run to its end on the bad case"; exit 1; }
	@grep '^FAIL' $(BUILD)/final/clock_report_bad.log

# The same report on the placed block with its tree, on wires estimated from the placement, for a
# first figure before routing.
.PHONY: clock_report_placed
CLOCK_REPORT_PLACED = CLOCK_STAGE=cts CLOCK_ESTIMATE=1 PNR_HOOK= $(PNR_SCRIPT) scripts/clock_report.tcl
clock_report_placed:
	$(foreach corner,SS TT FF,CLOCK_CORNER=$(corner) CLOCK_LIBS="$(call clock_libs,$(corner))" $(CLOCK_REPORT_PLACED) \
	    2>&1 | tee $(BUILD)/cts/clock_report_$(corner).log;)

# GATE ENABLE TIMING
# Every gate's enable check, the trigger's path to the assembler and payload enable registers and
# the worst endpoints, on the final netlist with the parasitics of the sign-off run in SIGNOFF_OUT.
# Each mode and corner is a session of its own, held to that run's worst slacks within 1 ps. The bad
# case reads a copy of the run's report with every slack 5 ps better, which the check must refuse.
.PHONY: gate_timing gate_timing_bad

SIGNOFF_OUT        ?= build/signoff/$(TOP)
GATE_TIMING_STAGE  ?= $(BUILD)/final
GATE_TIMING_DIR    ?= $(BUILD)/gate_timing
GATE_TIMING_RUNS   := func_SS func_FF shift_SS shift_FF
GATE_TIMING_SDC    ?= $(FUNC_SDC)

# The kit's clock-gate cells make their clock arc conditional on the enable or the scan enable, and
# the timer then leaves most registers unclocked in shift mode. The sessions read copies of the
# sequential libraries without that condition on the timing arcs, as sign-off does.
gate_timing_libs = $(foreach lib,$(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),$(1))) $(MACRO_LIBS),$(if $(findstring _SEQ_,$(lib)),$(GATE_TIMING_DIR)/kit/$(notdir $(lib)),$(lib)))
GATE_TIMING_KIT  := $(foreach corner,SS FF,$(filter $(GATE_TIMING_DIR)/kit/%,$(call gate_timing_libs,$(corner))))
GATE_TIMING_INPUTS := scripts/gate_timing.tcl $(GATE_TIMING_STAGE)/$(TOP).v $(SIGNOFF_OUT)/report.json $(GATE_TIMING_SDC) $(SHIFT_SDC) \
    $(GATE_TIMING_KIT)

$(GATE_TIMING_DIR)/kit/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@

# gate_timing_session MODE_CORNER, REPORT
gate_timing_session = FUNC_SDC=$(GATE_TIMING_SDC) GATE_TIMING_MODE=$(firstword $(subst _, ,$(1))) GATE_TIMING_CORNER=$(lastword $(subst _, ,$(1))) \
    GATE_TIMING_LIBS="$(call gate_timing_libs,$(lastword $(subst _, ,$(1))))" GATE_TIMING_NETLIST=$(GATE_TIMING_STAGE)/$(TOP).v \
    GATE_TIMING_SPEF=$(SIGNOFF_OUT)/parasitics/$(lastword $(subst _, ,$(1))).spef GATE_TIMING_REPORT=$(2) \
    openroad -no_init -no_splash -threads 1 -exit scripts/gate_timing.tcl

$(GATE_TIMING_DIR)/%.log: $(GATE_TIMING_INPUTS)
	@mkdir -p $(@D)
	@echo "gate_timing $* on $(GATE_TIMING_STAGE)/$(TOP).v with $(SIGNOFF_OUT)/parasitics"
	@$(call gate_timing_session,$*,$(SIGNOFF_OUT)/report.json) > $@.new 2>&1 || { grep -E '^(FAIL|Error)' $@.new; exit 1; }
	@mv $@.new $@

gate_timing:
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach run,$(GATE_TIMING_RUNS),$(GATE_TIMING_DIR)/$(run).log)
	@for run in $(GATE_TIMING_RUNS); do grep -q "^GATE TIMING $${run/_/ } PASS$$" $(GATE_TIMING_DIR)/$$run.log || \
	    { echo "no pass line in $(GATE_TIMING_DIR)/$$run.log"; exit 1; }; done
	@for section in GATES TRIGGER WORST COMPARE; do grep -q "^$$section " $(GATE_TIMING_DIR)/func_SS.log $(GATE_TIMING_DIR)/func_FF.log || \
	    { echo "no $$section section in the func logs"; exit 1; }; done
	@sed -n '/^GATE TIMING .*;/,/^GATE TIMING .* PASS$$/p' $(foreach run,$(GATE_TIMING_RUNS),$(GATE_TIMING_DIR)/$(run).log)

gate_timing_bad: $(GATE_TIMING_INPUTS)
	@mkdir -p $(GATE_TIMING_DIR)
	python3 tests/cases/gate_timing_bad.py $(SIGNOFF_OUT)/report.json $(GATE_TIMING_DIR)/report_bad.json
	@if $(call gate_timing_session,func_SS,$(GATE_TIMING_DIR)/report_bad.json) > $(GATE_TIMING_DIR)/bad.log 2>&1; then \
	    echo "gate_timing passed a sign-off report 5 ps off"; exit 1; fi
	@grep -q '^GATE TIMING func SS FAIL' $(GATE_TIMING_DIR)/bad.log || \
	    { echo "gate_timing did not run to its end on the bad case"; exit 1; }
	@grep -q '^FAIL setup/func/SS differs from sign-off' $(GATE_TIMING_DIR)/bad.log || \
	    { echo "gate_timing failed the bad case, but not on the setup comparison"; exit 1; }
	@grep '^FAIL' $(GATE_TIMING_DIR)/bad.log

# The same checks on the placed block with its tree, on wires estimated from the placement as the
# clock tree stage estimates them, before there is a sign-off run to compare with.
.PHONY: gate_timing_placed
GATE_TIMING_PLACED_DIR ?= $(BUILD)/gate_timing_cts
gate_timing_placed_session = FUNC_SDC=$(GATE_TIMING_SDC) GATE_TIMING_MODE=$(firstword $(subst _, ,$(1))) \
    GATE_TIMING_CORNER=$(lastword $(subst _, ,$(1))) GATE_TIMING_LIBS="$(call gate_timing_libs,$(lastword $(subst _, ,$(1))))" \
    GATE_TIMING_DB=$(BUILD)/cts/$(TOP).odb PNR_HOOK= $(PNR_SCRIPT) scripts/gate_timing.tcl

gate_timing_placed: $(GATE_TIMING_KIT)
	@mkdir -p $(GATE_TIMING_PLACED_DIR)
	@$(foreach run,$(GATE_TIMING_RUNS),echo "gate_timing $(run) on $(BUILD)/cts/$(TOP).odb with estimated parasitics"; \
	    $(call gate_timing_placed_session,$(run)) > $(GATE_TIMING_PLACED_DIR)/$(run).log 2>&1 || \
	    { grep -E '^(FAIL|Error)' $(GATE_TIMING_PLACED_DIR)/$(run).log; exit 1; };)
	@sed -n '/^GATE TIMING .*;/,/^GATE TIMING .* PASS$$/p' $(foreach run,$(GATE_TIMING_RUNS),$(GATE_TIMING_PLACED_DIR)/$(run).log)

# CLOCK TRUNK TABLES
# The tables of doc/clock_trunk.rst, from a query of the final database and the logs of clock_report,
# gate_timing and idle_power, which must have run on the same build.
.PHONY: trunk_tables
TRUNK_DIR         ?= $(BUILD)/trunk
TRUNK_CORNERS     ?= SS TT FF
CLOCK_REPORT_LOGS ?= $(filter-out %_bad.log,$(wildcard $(BUILD)/final/clock_report_*.log))

trunk_tables: $(call built,$(BUILD)/final/$(TOP).odb)
	@mkdir -p $(TRUNK_DIR)
	TRUNK_STAGE=final PNR_HOOK= $(PNR_SCRIPT) scripts/trunk_query.tcl > $(TRUNK_DIR)/trunk_query.log 2>&1 || \
	    { tail -n 20 $(TRUNK_DIR)/trunk_query.log; exit 1; }
	python3 scripts/trunk_tables.py --query $(TRUNK_DIR)/trunk_query.log --clock $(CLOCK_REPORT_LOGS) \
	    --corners "$(TRUNK_CORNERS)" --gates $(GATE_TIMING_DIR)/func_SS.log $(GATE_TIMING_DIR)/func_FF.log \
	    $(GATE_TIMING_DIR)/shift_SS.log $(GATE_TIMING_DIR)/shift_FF.log \
	    --power $(IDLE_POWER_DIR)/SS/workload_power.log $(IDLE_POWER_DIR)/SS/idle_power.log --out doc/clock_trunk_tables.rst

# CHECKS
# The floor plan is held to its targets at the floor plan, and with the chains once they are stitched.
CHECK_STAGES := floorplan scan_stitch
check_floorplan: $(call built,$(BUILD)/scan_stitch/$(TOP).odb)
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
	@grep -q '^FAIL scan_synchronisers' $(BUILD)/check_floorplan_bad_scan_stitch.log || \
	    { echo "check_floorplan did not find the synchroniser stage that feeds another flop"; exit 1; }

# EQUIVALENCE
# The last netlist of the CI flow against the RTL.
equiv: $(BUILD)/place/$(TOP).odb
	$(EQUIV_JOB) $(BUILD)/place/$(TOP).v $(BUILD)/equiv 2>&1 | tee $(BUILD)/equiv.log

ci_flow: place check_floorplan check_floorplan_bad equiv

ci: ci_flow

# SIGN-OFF
# The constraints and taps of the placed block, before routing.
early: $(BUILD)/place/$(TOP).odb
	$(foreach config,$(GRADE_CONFIGS),signoff run signoff/$(config).toml --early $(BUILD)/place/$(TOP).def \
	    --out build/signoff/early_$(config) -j $(THREADS);)

STAGES := floorplan scan_swap pdn global_place scan_stitch spares place cts route eco final
clean:
	rm -rf $(addprefix $(BUILD)/,synth kit equiv $(STAGES)) $(BUILD)/*.log

FORCE:

# OWN CHECKS
# The scan shift through every chain of the placed netlist, the four-state reset check of the RTL and
# the cell count with its SLVT share. Each *_bad target runs its check on the bad case kept in
# tests/cases and fails unless the check fails on it for the expected reason.
.PHONY: scan_shift scan_shift_bad xcheck xcheck_bad cell_report cell_report_bad checks checks_bad

CHECKS_DIR   := build/checks
KIT_MODELS   := $(PLATFORM)/verilog/stdcell
# dff.v repeats flops of the sequential file, so only the kit's own files and empty.v (taps) are read.
CELL_MODELS  := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
MACRO_MODELS := $(wildcard macros/*.sv)
PLACED_NET   := $(BUILD)/place/$(TOP).v
CHAIN_LIST   := $(BUILD)/scan_stitch/chains.rpt

check_models = test -n "$(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)" || { echo "no cell models in $(KIT_MODELS)"; exit 1; }

# shift_args NETLIST, NAME: models, sources and chain lengths for the shift test of NETLIST. The lengths
# come from the committed chain description, which must equal the one that the stitch stage's chain
# list and the placed netlist give, and whose chains must hold every scan flop of NETLIST.
define shift_args
	tclsh scripts/scan_chains.tcl $(CHAIN_LIST) $(PLACED_NET) $(CHECKS_DIR)/$(2)_chains.txt
	@diff $(SCAN_CHAINS) $(CHECKS_DIR)/$(2)_chains.txt > $(CHECKS_DIR)/$(2)_chains.diff || \
	    { head -n 20 $(CHECKS_DIR)/$(2)_chains.diff; echo "$(SCAN_CHAINS) differs from the build: make scan_chains"; exit 1; }
	tclsh scripts/cell_flavours.tcl $(1) $(CHECKS_DIR)/$(2)_cells.v $(CELL_MODELS)
	tclsh scripts/scan_lengths.tcl $(SCAN_CHAINS) $(1) $(CHECKS_DIR)/$(2).args
	printf '%s\n' $(CELL_MODELS) $(CHECKS_DIR)/$(2)_cells.v $(MACRO_MODELS) $(1) tb/scan_shift_tb.sv \
	    >> $(CHECKS_DIR)/$(2).args
endef

scan_shift: $(call built,$(call stage_odb,place))
	@mkdir -p $(CHECKS_DIR)
	@$(check_models)
	$(call shift_args,$(PLACED_NET),scan_shift)
	$(call sim_run,$(CHECKS_DIR)/scan_shift.args,scan_shift_tb) > $(CHECKS_DIR)/scan_shift.log 2>&1 \
	    || { tail -n 40 $(CHECKS_DIR)/scan_shift.log; exit 1; }
	@grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift.log || { echo "no pass line in $(CHECKS_DIR)/scan_shift.log"; exit 1; }
	@sed -n '/^chain /,/^SCAN SHIFT/p' $(CHECKS_DIR)/scan_shift.log

# The bad netlist must differ in exactly two pins, and the test must name both swapped chains.
scan_shift_bad: $(call built,$(call stage_odb,place))
	@mkdir -p $(CHECKS_DIR)
	@$(check_models)
	sed -f tests/cases/scan_shift_bad.sed $(PLACED_NET) > $(CHECKS_DIR)/scan_shift_bad.v
	@test "$$(diff $(PLACED_NET) $(CHECKS_DIR)/scan_shift_bad.v | grep -c '^>')" -eq 2 || \
	    { echo "the bad case does not change exactly two pins of the netlist"; exit 1; }
	$(call shift_args,$(CHECKS_DIR)/scan_shift_bad.v,scan_shift_bad)
	@if $(call sim_run,$(CHECKS_DIR)/scan_shift_bad.args,scan_shift_tb) > $(CHECKS_DIR)/scan_shift_bad.log 2>&1; then \
	    echo "scan_shift passed the bad netlist"; exit 1; fi
	@grep -q '^SCAN SHIFT FAIL' $(CHECKS_DIR)/scan_shift_bad.log || \
	    { echo "scan_shift did not run to its end on the bad netlist"; exit 1; }
	@grep -q 'scan_out\[3\] follows scan_in\[12\]' $(CHECKS_DIR)/scan_shift_bad.log && \
	    grep -q 'scan_out\[12\] follows scan_in\[3\]' $(CHECKS_DIR)/scan_shift_bad.log || \
	    { echo "scan_shift failed the bad netlist, but not on the swapped chains"; exit 1; }
	@sed -n '/^chain /,/^SCAN SHIFT/p' $(CHECKS_DIR)/scan_shift_bad.log

# xcheck_args RTL, NAME: models and sources for the reset check of the RTL files RTL
xcheck_args = printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1) tb/xcheck_tb.sv > $(CHECKS_DIR)/$(2).args

xcheck:
	@mkdir -p $(CHECKS_DIR)
	@$(check_models)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	$(call xcheck_args,$(RTL_FILES),xcheck)
	$(call sim_run,$(CHECKS_DIR)/xcheck.args,xcheck_tb) > $(CHECKS_DIR)/xcheck.log 2>&1 \
	    || { tail -n 40 $(CHECKS_DIR)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck.log || { echo "no pass line in $(CHECKS_DIR)/xcheck.log"; exit 1; }
	@grep -v '^ *$$' $(CHECKS_DIR)/xcheck.log | tail -n 12

# The patch is applied to a copy of rtl/, and the check must find amp_valid unknown.
xcheck_bad:
	@mkdir -p $(CHECKS_DIR)
	@$(check_models)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	@test "$$(head -n 1 tests/cases/xcheck_bad.patch | cut -c1-19)" = "deliberate test bug" || \
	    { echo "tests/cases/xcheck_bad.patch does not open with 'deliberate test bug'"; exit 1; }
	rm -rf $(CHECKS_DIR)/xcheck_bad
	mkdir -p $(CHECKS_DIR)/xcheck_bad
	cp -r rtl $(CHECKS_DIR)/xcheck_bad/
	patch --quiet -p1 -d $(CHECKS_DIR)/xcheck_bad < tests/cases/xcheck_bad.patch
	$(call xcheck_args,$(addprefix $(CHECKS_DIR)/xcheck_bad/,$(RTL_FILES)),xcheck_bad)
	@if $(call sim_run,$(CHECKS_DIR)/xcheck_bad.args,xcheck_tb) > $(CHECKS_DIR)/xcheck_bad.log 2>&1; then \
	    echo "xcheck passed the bad RTL"; exit 1; fi
	@grep -q '^XCHECK FAIL' $(CHECKS_DIR)/xcheck_bad.log || { echo "xcheck did not run to its end on the bad RTL"; exit 1; }
	@grep -q '^amp_valid unknown' $(CHECKS_DIR)/xcheck_bad.log || \
	    { echo "xcheck failed the bad RTL, but not on amp_valid"; exit 1; }
	@grep -E '^(amp_valid|XCHECK)' $(CHECKS_DIR)/xcheck_bad.log

# CELL_REPORT_INPUT may name another database or a DEF.
CELL_REPORT_INPUT ?= $(call stage_odb,place)
export CELL_REPORT_INPUT

cell_report: $(call built,$(CELL_REPORT_INPUT))
	@mkdir -p $(CHECKS_DIR)
	CELL_REPORT_CASE= $(PNR_SCRIPT) scripts/cell_report.tcl 2>&1 | tee $(CHECKS_DIR)/cell_report.log
	@grep -q '^PASS SLVT' $(CHECKS_DIR)/cell_report.log || { echo "no pass line in $(CHECKS_DIR)/cell_report.log"; exit 1; }

cell_report_bad: $(CELL_REPORT_INPUT)
	@mkdir -p $(CHECKS_DIR)
	@if CELL_REPORT_CASE=tests/cases/cell_report_bad.tcl $(PNR_SCRIPT) scripts/cell_report.tcl \
	    > $(CHECKS_DIR)/cell_report_bad.log 2>&1; then echo "cell_report passed the bad case"; exit 1; fi
	@grep '^FAIL SLVT' $(CHECKS_DIR)/cell_report_bad.log || \
	    { echo "cell_report did not run to its end on the bad case"; exit 1; }

# SPARE CELLS
# Every cell of the final block must lie within reach of a spare of each kind of the island; the units
# where a change is likeliest are listed apart. The bad case takes the eastern islands out of a copy of
# the DEF, and the report must find cells out of reach.
.PHONY: spare_report spare_report_bad
SPARE_REPORT = python3 scripts/spare_report.py --settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

spare_report: $(call built,$(FINAL_DEF))
	@mkdir -p $(CHECKS_DIR)
	$(SPARE_REPORT) --def $(FINAL_DEF) | tee $(CHECKS_DIR)/spare_report.log

spare_report_bad: $(call built,$(FINAL_DEF))
	@mkdir -p $(CHECKS_DIR)
	sed -E -f tests/cases/spare_report_bad.sed $(FINAL_DEF) > $(CHECKS_DIR)/spare_report_bad.def
	@if $(SPARE_REPORT) --def $(CHECKS_DIR)/spare_report_bad.def > $(CHECKS_DIR)/spare_report_bad.log; then \
	    echo "spare_report passed the bad case"; exit 1; fi
	@grep -q '^SPARE REPORT FAIL: [0-9]* failed$$' $(CHECKS_DIR)/spare_report_bad.log || \
	    { echo "spare_report did not run to its end on the bad case"; exit 1; }
	@grep -q '^FAIL .* cells farther than' $(CHECKS_DIR)/spare_report_bad.log || \
	    { echo "spare_report failed the bad case, but not on reach"; exit 1; }
	@grep '^FAIL' $(CHECKS_DIR)/spare_report_bad.log

checks: scan_shift xcheck cell_report
checks_bad: scan_shift_bad xcheck_bad cell_report_bad

# FAULTS
# A fault script of tests/faults/ edits a built database in place, in the copy of the project that
# sign-off makes for each [[fault]].
.PHONY: fault_db
fault_db:
	@test -n "$(FAULT_DB)" -a -n "$(FAULT_SCRIPT)" || { echo "fault_db needs FAULT_DB and FAULT_SCRIPT"; exit 1; }
	FAULT_DB=$(FAULT_DB) PNR_HOOK= $(PNR_SCRIPT) $(FAULT_SCRIPT)

# MUTANT PROOFS
# A surviving mutant that no traffic can show gets a proof that it changes nothing. The release engine's
# row_wait is high whenever its link read returns, by induction over the queue memory and the release
# engine with every other input free. The bad case asks for a row while one is pending, and the proof
# must fail on it.
.PHONY: proof_row_wait proof_row_wait_bad
PROOF_DIR := $(BUILD)/proofs

proof_row_wait:
	@mkdir -p $(PROOF_DIR)
	yosys -p 'script tests/proofs/row_wait.ys' > $(PROOF_DIR)/row_wait.log 2>&1 || { tail -n 20 $(PROOF_DIR)/row_wait.log; exit 1; }
	@grep -q 'Induction step proven: SUCCESS' $(PROOF_DIR)/row_wait.log || { echo "no induction proof in $(PROOF_DIR)/row_wait.log"; exit 1; }
	@grep 'Induction step proven' $(PROOF_DIR)/row_wait.log

proof_row_wait_bad:
	@test "$$(head -n 1 tests/proofs/row_wait_bad.patch | cut -c1-19)" = "deliberate test bug" || \
	    { echo "tests/proofs/row_wait_bad.patch does not open with 'deliberate test bug'"; exit 1; }
	rm -rf $(PROOF_DIR)/bad
	mkdir -p $(PROOF_DIR)/bad
	cp -r rtl tests $(PROOF_DIR)/bad/
	patch --quiet -p1 -d $(PROOF_DIR)/bad < tests/proofs/row_wait_bad.patch
	@if (cd $(PROOF_DIR)/bad && yosys -p 'script tests/proofs/row_wait.ys') > $(PROOF_DIR)/row_wait_bad.log 2>&1; then \
	    echo "the row_wait proof passed the bad RTL"; exit 1; fi
	@grep -q 'proof did fail' $(PROOF_DIR)/row_wait_bad.log || { echo "the row_wait proof did not run to its end on the bad RTL"; exit 1; }
	@grep 'model found\|proof did fail' $(PROOF_DIR)/row_wait_bad.log

# BENCH AT 16 QUEUES
# Every run of design.json on a copy of the RTL whose QUEUE_COUNT default is 16, built and run as sign-off
# runs the bench. The clock gate cell takes the kit's model.
.PHONY: bench_16

BENCH_16_DIR    := $(BUILD)/bench_16
BENCH_16_RUNS   := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_16_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)
GATE_MODEL      := $(wildcard $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v)
BENCH_16_FROM   :=
BENCH_16_TB      = $(BENCH_SOURCES)

bench_16:
	@test -n "$(BENCH_SOURCES)" -a -n "$(BENCH_16_RUNS)" -a -n "$(BENCH_16_PERIOD)" || { echo "no bench, runs or clock in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(GATE_MODEL)" || { echo "no clock gate model in $(KIT_MODELS)"; exit 1; }
	rm -rf $(BENCH_16_DIR)
	mkdir -p $(BENCH_16_DIR)
	cp -r $(BENCH_16_FROM)rtl $(BENCH_16_DIR)/rtl
	sed -i -E 's/(parameter int QUEUE_COUNT = )[0-9]+/\116/' $(BENCH_16_DIR)/rtl/$(TOP).sv
	@grep -q 'parameter int QUEUE_COUNT = 16$$' $(BENCH_16_DIR)/rtl/$(TOP).sv || { echo "no QUEUE_COUNT default in $(TOP).sv"; exit 1; }
	$(SIM_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -Wno-UNOPTFLAT -j $(THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0' \
	    --top-module knutsford_qm_tb --Mdir $(BENCH_16_DIR)/obj -o bench \
	    $(GATE_MODEL) $(addprefix $(BENCH_16_DIR)/,$(RTL_FILES)) $(BENCH_16_TB) \
	    > $(BENCH_16_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_16_DIR)/build.log; exit 1; }
	@failed=0; for run in $(BENCH_16_RUNS); do \
	    log=$(BENCH_16_DIR)/$${run//[+=]/}.log; \
	    if $(BENCH_16_DIR)/obj/bench +verilator+seed+1 $${run//,/ } +period_ns=$(BENCH_16_PERIOD) > $$log 2>&1 && \
	        [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "PASS $${run//,/ }"; \
	    else echo "FAIL $${run//,/ } ($$log)"; failed=1; fi; done; exit $$failed

# LIFETIME PAST 65,535 TICKS
# The bench's lifetime_wrap run on the RTL as it stands, at both grades' core periods side by side. It
# simulates about 75 ms, so it is not one of the runs of design.json.
.PHONY: bench_lifetime

BENCH_LIFETIME_DIR     := $(BUILD)/bench_lifetime
BENCH_LIFETIME_PERIODS := $(shell python3 -c 'import json; print(*[c["period_ns"] for f in ("$(DESIGN_JSON_900)", "$(DESIGN_JSON_1GHZ)") for c in json.load(open(f))["clocks"] if c["port"] == "clk_core"])' 2>/dev/null)

bench_lifetime:
	@test -n "$(BENCH_SOURCES)" -a -n "$(RTL_FILES)" || { echo "no bench or RTL in $(DESIGN_JSON)"; exit 1; }
	@test "$(words $(BENCH_LIFETIME_PERIODS))" -eq 2 || { echo "no clk_core period in $(DESIGN_JSON_900) or $(DESIGN_JSON_1GHZ)"; exit 1; }
	@test -n "$(GATE_MODEL)" || { echo "no clock gate model in $(KIT_MODELS)"; exit 1; }
	rm -rf $(BENCH_LIFETIME_DIR)
	mkdir -p $(BENCH_LIFETIME_DIR)
	$(SIM_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -Wno-UNOPTFLAT -j $(THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0' \
	    --top-module knutsford_qm_tb --Mdir $(BENCH_LIFETIME_DIR)/obj -o bench \
	    $(GATE_MODEL) $(RTL_FILES) $(BENCH_SOURCES) \
	    > $(BENCH_LIFETIME_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_LIFETIME_DIR)/build.log; exit 1; }
	for period in $(BENCH_LIFETIME_PERIODS); do \
	    $(BENCH_LIFETIME_DIR)/obj/bench +verilator+seed+1 +test=lifetime_wrap +period_ns=$$period \
	        > $(BENCH_LIFETIME_DIR)/lifetime_wrap_$$period.log 2>&1 & \
	done; wait
	@failed=0; for period in $(BENCH_LIFETIME_PERIODS); do \
	    log=$(BENCH_LIFETIME_DIR)/lifetime_wrap_$$period.log; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "PASS +test=lifetime_wrap +period_ns=$$period"; \
	    else echo "FAIL +test=lifetime_wrap +period_ns=$$period ($$log)"; failed=1; fi; done; exit $$failed

# CLOCK GATE BAD CASES
# Each tests/cases/table_gate_NAME.patch or data_read_gate_NAME.patch breaks a clock gate in a copy of rtl/,
# and the run that the patch names on its run: line (bench top and plusargs, the table-gate run if none),
# with the clock-gate checks bound in, must fail on that copy at both grades with every message that the
# patch names on its says: lines. The unpatched copy must first pass every run that a case names.
# gate_bad takes every case, table_gate_bad and data_read_gate_bad the cases of one gate.
.PHONY: gate_bad table_gate_bad data_read_gate_bad

GATE_BAD_DIR          = $(BUILD)/gate_bad
GATE_BAD_DEFAULT_RUN := table_gate_tb +test=one_cycle_reset
TABLE_GATE_CASES     := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/table_gate_*.patch))
DATA_READ_GATE_CASES := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/data_read_gate_*.patch))
GATE_BAD_MODELS       = $(filter macros/%,$(BENCH_SOURCES)) tb/qm_reference.sv
GATE_BAD_PERIODS     := $(shell python3 -c 'import json; print(*[c["period_ns"] for f in ("$(DESIGN_JSON_900)", "$(DESIGN_JSON_1GHZ)") for c in json.load(open(f))["clocks"] if c["port"] == "clk_core"])' 2>/dev/null)

gate_bad: GATE_BAD_CASES = $(TABLE_GATE_CASES) $(DATA_READ_GATE_CASES)
table_gate_bad: GATE_BAD_CASES = $(TABLE_GATE_CASES)
data_read_gate_bad: GATE_BAD_CASES = $(DATA_READ_GATE_CASES)

# Errors are counted, not fatal, so that a bad copy runs to its end and shows every rule that it breaks.
gate_bad table_gate_bad data_read_gate_bad:
	@test -n "$(RTL_FILES)" -a -n "$(filter macros/%,$(BENCH_SOURCES))" || { echo "no RTL or memory models in $(DESIGN_JSON)"; exit 1; }
	@test "$(words $(GATE_BAD_PERIODS))" -eq 2 || { echo "no clk_core period in $(DESIGN_JSON_900) or $(DESIGN_JSON_1GHZ)"; exit 1; }
	@test -n "$(GATE_MODEL)" || { echo "no clock gate model in $(KIT_MODELS)"; exit 1; }
	@test -n "$(GATE_BAD_CASES)" || { echo "no bad cases for $@ in tests/cases"; exit 1; }
	@declare -A runs; \
	for case in $(GATE_BAD_CASES); do \
	    patch=tests/cases/$$case.patch; \
	    [ "$$(head -n 1 $$patch | cut -c1-19)" = "deliberate test bug" ] || { echo "$$patch does not open with 'deliberate test bug'"; exit 1; }; \
	    grep -q '^says: ' $$patch || { echo "$$patch names no message"; exit 1; }; \
	    run=$$(sed -n 's/^run: //p' $$patch); runs[$$case]="$${run:-$(GATE_BAD_DEFAULT_RUN)}"; \
	    [ -f tb/$${runs[$$case]%% *}.sv ] || { echo "$$patch names a run of no bench top in tb/"; exit 1; }; \
	done; \
	for case in unpatched $(GATE_BAD_CASES); do \
	    dir=$(GATE_BAD_DIR)/$$case; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	    if [ $$case = unpatched ]; then \
	        case_runs=$$(printf '%s\n' "$${runs[@]}" | sort -u); \
	    else \
	        case_runs=$${runs[$$case]}; \
	        patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $$dir < tests/cases/$$case.patch || { echo "tests/cases/$$case.patch does not apply to rtl/"; exit 1; }; \
	    fi; \
	    while read -r top plusargs; do \
	        if [ ! -x $$dir/$$top/bench ]; then \
	            $(SIM_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	                -Wno-UNOPTFLAT -j $(THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0' \
	                --top-module $$top --Mdir $$dir/$$top -o bench $(GATE_MODEL) $(addprefix $$dir/,$(RTL_FILES)) $(GATE_BAD_MODELS) \
	                tb/$$top.sv tb/region_gate_checks.sv > $$dir/build_$$top.log 2>&1 || \
	                { tail -n 40 $$dir/build_$$top.log; echo "$$top does not build on $$case"; exit 1; }; \
	        fi; \
	        for period in $(GATE_BAD_PERIODS); do \
	            name="$$top $$plusargs at $$period ns"; log=$$dir/$${top}_$${plusargs//[+= ]/}_$$period.log; status=0; \
	            $$dir/$$top/bench +verilator+seed+1 +verilator+error+limit+1000000 $$plusargs +period_ns=$$period \
	                > $$log 2>&1 < /dev/null || status=$$?; \
	            grep -q '^BENCH \(PASS\|FAIL\)' $$log || { tail -n 20 $$log; echo "$$name did not reach its end on $$case"; exit 1; }; \
	            passed=0; \
	            if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then passed=1; fi; \
	            if [ $$case = unpatched ]; then \
	                [ $$passed -eq 1 ] || { grep -m 5 -E '%Error|^ERROR' $$log; echo "$$name fails on the unpatched RTL"; exit 1; }; \
	                echo "PASS unpatched RTL, $$name"; \
	            else \
	                [ $$passed -eq 0 ] || { echo "$$name passed $$case"; exit 1; }; \
	                while read -r message; do \
	                    first=$$(grep -m 1 -F "$$message" $$log) || { echo "$$name failed $$case, but not with: $$message"; exit 1; }; \
	                    echo "FAIL $$case, $$name, as it must: $$(echo "$$first" | sed -E 's/^\[([0-9]+)\] %Error: [^:]+:[0-9]+: Assertion failed in ([^:]+): /at \1 ps in \2: /')"; \
	                done < <(sed -n 's/^says: //p' tests/cases/$$case.patch); \
	            fi; \
	        done; \
	    done <<< "$$case_runs"; \
	done

# FLUSH EXCHANGE BENCH
# The data buffer alone, with the block's reset synchronisers and region reset, under random resets of both
# domains (tb/flush_exchange_tb.sv). Every seed starts from a random power-up state, at both grades' core
# periods. Each tests/cases/flush_exchange_NAME.patch breaks the exchange in a copy of rtl/, and flush_bench_bad
# must see every run on that copy fail, with every message of its says: lines at each period.
.PHONY: flush_bench flush_bench_bad

FLUSH_BENCH_DIR    = $(BUILD)/flush_bench
FLUSH_BENCH_SEEDS := 1 2 3 4 5 6
FLUSH_BENCH_CASES := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/flush_exchange_*.patch))
FLUSH_BENCH_MODELS = $(filter macros/fakeregfile_%,$(BENCH_SOURCES))

# flush_bench_runs DIR, CASE: builds the bench on DIR/rtl and runs every seed at both periods. A run passes
# only with BENCH PASS as its last line; one that ends without a result line stops the target.
flush_bench_runs = \
	$(SIM_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -Wno-UNOPTFLAT --x-initial unique -j $(THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0' \
	    --top-module flush_exchange_tb --Mdir $(1)/obj -o bench $(GATE_MODEL) $(addprefix $(1)/,$(RTL_FILES)) \
	    $(FLUSH_BENCH_MODELS) tb/flush_exchange_tb.sv > $(1)/build.log 2>&1 || \
	    { tail -n 40 $(1)/build.log; echo "flush_exchange_tb does not build on $(2)"; exit 1; }; \
	for period in $(GATE_BAD_PERIODS); do for seed in $(FLUSH_BENCH_SEEDS); do \
	    log=$(1)/seed$${seed}_$$period.log; status=0; \
	    $(1)/obj/bench +verilator+seed+$$seed +verilator+rand+reset+2 +period_ns=$$period > $$log 2>&1 < /dev/null || status=$$?; \
	    grep -q '^BENCH \(PASS\|FAIL\)' $$log || { tail -n 20 $$log; echo "seed $$seed at $$period ns did not reach its end on $(2)"; exit 1; }; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then \
	        echo "PASS $(2), seed $$seed at $$period ns: $$(grep '^COUNTS' $$log)"; \
	    else \
	        echo "FAIL $(2), seed $$seed at $$period ns: $$(grep -v '^- ' $$log | tail -n 1)"; \
	    fi; \
	done; done

flush_bench:
	@test -n "$(RTL_FILES)" -a -n "$(FLUSH_BENCH_MODELS)" || { echo "no RTL or register file models in $(DESIGN_JSON)"; exit 1; }
	@test "$(words $(GATE_BAD_PERIODS))" -eq 2 || { echo "no clk_core period in $(DESIGN_JSON_900) or $(DESIGN_JSON_1GHZ)"; exit 1; }
	@test -n "$(GATE_MODEL)" || { echo "no clock gate model in $(KIT_MODELS)"; exit 1; }
	rm -rf $(FLUSH_BENCH_DIR)/unpatched
	mkdir -p $(FLUSH_BENCH_DIR)/unpatched
	cp -r rtl $(FLUSH_BENCH_DIR)/unpatched/
	@{ $(call flush_bench_runs,$(FLUSH_BENCH_DIR)/unpatched,unpatched RTL); } | tee $(FLUSH_BENCH_DIR)/unpatched/result.txt
	@! grep -q '^FAIL' $(FLUSH_BENCH_DIR)/unpatched/result.txt || { grep -h -m 5 '^ERROR' $(FLUSH_BENCH_DIR)/unpatched/*.log; \
	    echo "the flush bench fails on the RTL"; exit 1; }

flush_bench_bad: flush_bench
	@test -n "$(FLUSH_BENCH_CASES)" || { echo "no flush_exchange cases in tests/cases"; exit 1; }
	@for case in $(FLUSH_BENCH_CASES); do \
	    patch=tests/cases/$$case.patch; dir=$(FLUSH_BENCH_DIR)/$$case; \
	    [ "$$(head -n 1 $$patch | cut -c1-19)" = "deliberate test bug" ] || { echo "$$patch does not open with 'deliberate test bug'"; exit 1; }; \
	    grep -q '^says: ' $$patch || { echo "$$patch names no message"; exit 1; }; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	    patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $$dir < $$patch || { echo "$$patch does not apply to rtl/"; exit 1; }; \
	    { $(call flush_bench_runs,$$dir,$$case); } > $$dir/result.txt || { cat $$dir/result.txt; exit 1; }; \
	    ! grep '^PASS' $$dir/result.txt || { echo "the flush bench passed $$case"; exit 1; }; \
	    for period in $(GATE_BAD_PERIODS); do \
	        while read -r message; do \
	            first=$$(grep -h -m 1 -F "$$message" $$dir/seed*_$$period.log | head -n 1) || \
	                { echo "$$case failed at $$period ns, but not with: $$message"; exit 1; }; \
	            echo "FAIL $$case at $$period ns, as it must: $$first"; \
	        done < <(sed -n 's/^says: //p' $$patch); \
	    done; \
	done

# IDLE POWER
# Standard-cell power of the routed block at the typical corner over the steady window of the workload
# run and of the idle run, and their ratio against the specification's 16%. The idle run is measured
# again over its longest stretch with every gate closed, found in the dump. The routed netlist runs the
# testbench in the simulator's compiled two-state mode, with the kit's combinational cell models and
# our own models of its registers, latches and clock gates, and the block's nets are dumped. Fill, decap and tap cells have no pins and
# are left out of the simulated netlist, not out of the power.
.PHONY: idle_power idle_power_bad

IDLE_POWER_MAX_PCT := 16
IDLE_POWER_STAGE   ?= $(BUILD)/final
# The netlist and its compiled bench serve both grades. Each grade's runs, dumps and power go to its
# own folder, with the core period of its design file: make idle_power for 900 MHz, and
# make idle_power_1ghz.
IDLE_POWER_WORK    ?= $(BUILD)/idle_power
IDLE_POWER_ESTIMATE ?=
IDLE_POWER_DIR     ?= $(IDLE_POWER_WORK)
IDLE_POWER_DESIGN  ?= $(DESIGN_JSON_900)
IDLE_POWER_BENCH   := $(IDLE_POWER_WORK)/obj/bench
IDLE_POWER_MODELS  := $(filter-out $(KIT_MODELS)/asap7sc7p5t_SEQ_%,$(CELL_MODELS)) scripts/idle_power.v
TYPICAL_CELL_LIBS  := $(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),TT))
BENCH_SOURCES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
CORE_PERIOD_NS     := $(shell python3 -c 'import json; print(*[c["period_ns"] for c in json.load(open("$(IDLE_POWER_DESIGN)"))["clocks"] if c["port"] == "clk_core"])' 2>/dev/null)
export TYPICAL_CELL_LIBS

# Power is found at the slow corner, where the targets stand, and at the typical corner beside it;
# each corner's results go to a folder of its own under the grade's folder.
IDLE_POWER_CORNERS := SS TT
IDLE_POWER_CHECK = IDLE_POWER_DIR=$(IDLE_POWER_DIR) IDLE_POWER_STAGE=$(IDLE_POWER_STAGE) IDLE_POWER_ESTIMATE=$(IDLE_POWER_ESTIMATE) \
    IDLE_POWER_PERIOD_NS=$(CORE_PERIOD_NS) IDLE_POWER_BREAKDOWN=1 \
    IDLE_POWER_MAX_PCT=$(IDLE_POWER_MAX_PCT) PNR_HOOK= $(PNR_SCRIPT) scripts/idle_power.tcl

$(IDLE_POWER_WORK)/netlist.v: $(IDLE_POWER_STAGE)/$(TOP).v scripts/idle_power.v
	@mkdir -p $(@D)
	@$(check_models)
	sed -E '/^\s*(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_(R|L|SL) \S+ \(\);$$/d' $< > $@
	tclsh scripts/cell_flavours.tcl $@ $(IDLE_POWER_WORK)/cells.v $(IDLE_POWER_MODELS)

# The cell and memory models are not traced: their internal signals would take hours to compile. The
# testbench stays traced, since turning it off would also turn off the block below it.
$(IDLE_POWER_BENCH): $(IDLE_POWER_WORK)/netlist.v scripts/idle_power.cpp $(BENCH_SOURCES)
	@test -n "$(BENCH_SOURCES)" || { echo "no bench in $(DESIGN_JSON)"; exit 1; }
	printf '%s\n' $(IDLE_POWER_MODELS) $(IDLE_POWER_WORK)/cells.v $(BENCH_SOURCES) > $(IDLE_POWER_WORK)/others.f
	{ echo '`verilator_config'; printf 'tracing_off -file "%s"\n' $(IDLE_POWER_MODELS) $(IDLE_POWER_WORK)/cells.v \
	    $(filter macros/%,$(BENCH_SOURCES)); } > $(IDLE_POWER_WORK)/trace.vlt
	rm -rf $(@D)
	$(SIM_COMPILE) --cc --exe --build -j $(THREADS) --timing --timescale 1ns/1ps --trace-vcd --trace-underscore \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
	    -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1' \
	    --top-module knutsford_qm_tb --prefix Vbench --Mdir $(@D) -o bench \
	    $(IDLE_POWER_WORK)/trace.vlt -f $(IDLE_POWER_WORK)/others.f $(IDLE_POWER_WORK)/netlist.v scripts/idle_power.cpp \
	    > $(IDLE_POWER_WORK)/build.log 2>&1 || { tail -n 40 $(IDLE_POWER_WORK)/build.log; exit 1; }

$(IDLE_POWER_DIR)/%.vcd: $(IDLE_POWER_BENCH) $(IDLE_POWER_DESIGN)
	@test -n "$(CORE_PERIOD_NS)" || { echo "no clk_core period in $(IDLE_POWER_DESIGN)"; exit 1; }
	@mkdir -p $(@D)
	$(IDLE_POWER_BENCH) +verilator+seed+1 +verilator+rand+reset+2 +test=$* +period_ns=$(CORE_PERIOD_NS) \
	    +dump_file=$@ > $(IDLE_POWER_DIR)/$*.log 2>&1 || { tail -n 40 $(IDLE_POWER_DIR)/$*.log; exit 1; }
	@grep -q '^BENCH PASS$$' $(IDLE_POWER_DIR)/$*.log || { tail -n 40 $(IDLE_POWER_DIR)/$*.log; exit 1; }

$(IDLE_POWER_DIR)/%/workload.power: $(IDLE_POWER_DIR)/workload.vcd scripts/idle_power.tcl \
    $(if $(IDLE_POWER_ESTIMATE),,$(IDLE_POWER_STAGE)/$(TOP)_%.spef)
	@mkdir -p $(@D)
	IDLE_POWER_CORNER=$* IDLE_POWER_RUN=workload $(IDLE_POWER_CHECK) 2>&1 | tee $(@D)/workload_power.log
	@grep -q '^POWER workload PASS at $*$$' $(@D)/workload_power.log

idle_power: $(call built,$(foreach corner,$(IDLE_POWER_CORNERS),$(IDLE_POWER_DIR)/$(corner)/workload.power) $(IDLE_POWER_DIR)/idle.vcd)
	@failed=0; for corner in $(IDLE_POWER_CORNERS); do \
	    mkdir -p $(IDLE_POWER_DIR)/$$corner; \
	    IDLE_POWER_CORNER=$$corner IDLE_POWER_RUN=idle $(IDLE_POWER_CHECK) > $(IDLE_POWER_DIR)/$$corner/idle_power.log 2>&1 || true; \
	    grep -q "^POWER idle PASS at $$corner\$$" $(IDLE_POWER_DIR)/$$corner/idle_power.log || failed=1; \
	    grep -hE '^(CORNER|RUN|POWER|ANNOTATION|GATE|RATIO|FAIL)' $(IDLE_POWER_DIR)/$$corner/workload_power.log \
	        $(IDLE_POWER_DIR)/$$corner/idle_power.log || failed=1; done; exit $$failed

# The check must find the gates open and the ratio above its limit on the workload's activity, with
# the register table's gate open across register reads and the data buffer's read gate across host
# traffic, the pins unannotated when the dump is read at the testbench's level, and the gates open in
# a closed window fixed across expiry passes.
idle_power_bad: $(IDLE_POWER_DIR)/SS/workload.power
	@for case in idle_power_bad idle_power_bad_scope idle_power_bad_closed; do \
	    if IDLE_POWER_CORNER=SS IDLE_POWER_RUN=idle IDLE_POWER_CASE=tests/cases/$$case.tcl $(IDLE_POWER_CHECK) \
	        > $(IDLE_POWER_DIR)/$$case.log 2>&1; then echo "idle_power passed the case $$case"; exit 1; fi; \
	    grep -q '^POWER idle FAIL' $(IDLE_POWER_DIR)/$$case.log || \
	        { echo "idle_power did not run to its end on the case $$case"; exit 1; }; done
	@grep -q '^FAIL gate ' $(IDLE_POWER_DIR)/idle_power_bad.log && grep -q '^FAIL ratio ' $(IDLE_POWER_DIR)/idle_power_bad.log || \
	    { echo "idle_power failed the case idle_power_bad, but not on the open gates and the ratio"; exit 1; }
	@grep -q '^FAIL gate u_core_registers\.u_gate_table\.u_cell open in the closed window' $(IDLE_POWER_DIR)/idle_power_bad.log || \
	    { echo "idle_power failed the case idle_power_bad, but not on the register table's gate"; exit 1; }
	@grep -q '^FAIL gate u_data_fifo\.g_read_gate\.u_gate_data_read\.u_cell open in the closed window' $(IDLE_POWER_DIR)/idle_power_bad.log || \
	    { echo "idle_power failed the case idle_power_bad, but not on the data buffer's read gate"; exit 1; }
	@grep -q '^FAIL annotation ' $(IDLE_POWER_DIR)/idle_power_bad_scope.log || \
	    { echo "idle_power failed the case idle_power_bad_scope, but not on the annotation"; exit 1; }
	@grep -q '^FAIL closed window ' $(IDLE_POWER_DIR)/idle_power_bad_closed.log && \
	    grep -q '^FAIL gate .* open in the closed window' $(IDLE_POWER_DIR)/idle_power_bad_closed.log || \
	    { echo "idle_power failed the case idle_power_bad_closed, but not on the closed window"; exit 1; }
	@grep -h '^FAIL' $(IDLE_POWER_DIR)/idle_power_bad.log $(IDLE_POWER_DIR)/idle_power_bad_scope.log \
	    $(IDLE_POWER_DIR)/idle_power_bad_closed.log

# HAND-OFF VIEWS
# The LEF abstract and a Liberty timing model for each corner, from the final database and the
# corner's parasitics, each corner in a session of its own. The copies in views/ are these files;
# sign-off compares them with a fresh build. The writer's provenance line is dropped, since it names
# the tool.
.PHONY: views
VIEW_CORNERS := SS TT FF
VIEWS_DIR    := $(BUILD)/views
view_libs     = $(foreach vt,$(VT_TAGS),$(call cell_libs,$(vt),$(1))) $(MACRO_LIBS)
# Each grade's models are written from its own functional constraints, as NAME_CORNER.lib. The
# abstract is the same for both and is written once.
VIEW_GRADES  := $(TOP):$(FUNC_SDC_900) $(TOP)_1ghz:$(FUNC_SDC)
VIEW_NAMES   := $(foreach grade,$(VIEW_GRADES),$(firstword $(subst :, ,$(grade))))
# Shift mode has one model of its own at SS and FF, for the top's setup and hold through the chains;
# it is the same in both grades.
SHIFT_VIEW         := $(TOP)_shift
SHIFT_VIEW_CORNERS := SS FF
VIEW_LIBS_ALL = $(foreach name,$(VIEW_NAMES),$(foreach corner,$(VIEW_CORNERS),$(1)/$(name)_$(corner).lib)) \
                $(foreach corner,$(SHIFT_VIEW_CORNERS),$(1)/$(SHIFT_VIEW)_$(corner).lib)

views: $(call built,$(CORNER_SPEF))
	@for file in $(BUILD)/final/$(TOP).odb $(CORNER_SPEF); do test -f $$file || { echo "no $$file"; exit 1; }; done
	@mkdir -p $(VIEWS_DIR)
	$(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_LIBS="$(call view_libs,$(corner))" \
	    VIEW_NAME=$(firstword $(subst :, ,$(grade))) VIEW_SDC=$(lastword $(subst :, ,$(grade))) \
	    VIEW_LEF=$(if $(filter SS,$(corner)),$(if $(filter $(firstword $(VIEW_GRADES)),$(grade)),$(VIEWS_DIR)/$(TOP).lef)) \
	    PNR_HOOK= $(PNR_SCRIPT) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$(firstword $(subst :, ,$(grade)))_$(corner).log;))
	$(foreach corner,$(SHIFT_VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_LIBS="$(call view_libs,$(corner))" \
	    VIEW_NAME=$(SHIFT_VIEW) VIEW_SDC=$(SHIFT_SDC) VIEW_LEF= \
	    PNR_HOOK= $(PNR_SCRIPT) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$(SHIFT_VIEW)_$(corner).log;)
	sed -i '1{/generated-by/d}' $(VIEWS_DIR)/$(TOP).lef $(call VIEW_LIBS_ALL,$(VIEWS_DIR))

# TOP CONSTRAINTS AND SCAN CHAINS
# The block's constraints of each mode for the top, with every port budget written out against the
# clock at the block's pin, and the chains as the stitch stage built them. make top_constraints and
# make scan_chains write the committed copies in views/; the hand-off check holds them to the build.
.PHONY: top_constraints scan_chains
TOP_MODES    := func shift
ARRIVAL_DIR  := $(BUILD)/arrival
ARRIVALS     := $(ARRIVAL_DIR)/arrivals.txt
SCAN_CHAINS  := views/scan_chains.txt
FINAL_NET    := $(BUILD)/final/$(TOP).v
mode_sdc      = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC_900))

$(ARRIVALS): $(call built,$(CORNER_SPEF)) scripts/mean_arrival.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	@$(foreach mode,$(TOP_MODES),$(foreach corner,$(VIEW_CORNERS),echo "mean clock arrival, $(mode) at $(corner)"; \
	    ARRIVAL_MODE=$(mode) ARRIVAL_CORNER=$(corner) ARRIVAL_LIBS="$(call view_libs,$(corner))" \
	    ARRIVAL_OUTPUT=$(@D)/$(mode)_$(corner).txt PNR_HOOK= $(PNR_SCRIPT) scripts/mean_arrival.tcl \
	    > $(@D)/$(mode)_$(corner).log 2>&1 || { tail -n 20 $(@D)/$(mode)_$(corner).log; exit 1; };))
	cat $(foreach mode,$(TOP_MODES),$(foreach corner,$(VIEW_CORNERS),$(@D)/$(mode)_$(corner).txt)) > $@

# top_sdc DIRECTORY: the top constraints of both modes at 900 MHz and of the functional mode at 1 GHz,
# written into DIRECTORY. Shift mode is the same in both grades.
top_sdc = $(foreach mode,$(TOP_MODES),tclsh scripts/top_constraints.tcl $(mode) $(call mode_sdc,$(mode)) $(ARRIVALS) $(1)/$(TOP)_$(mode).sdc;) \
    tclsh scripts/top_constraints.tcl func $(FUNC_SDC) $(ARRIVALS) $(1)/$(TOP)_1ghz_func.sdc;

top_constraints: $(ARRIVALS) scripts/top_constraints.tcl
	$(call top_sdc,views)

scan_chains: $(call built,$(FINAL_NET))
	tclsh scripts/scan_chains.tcl $(CHAIN_LIST) $(FINAL_NET) $(SCAN_CHAINS)

# The spare islands as the spares stage placed them.
.PHONY: spare_islands
SPARE_ISLANDS := views/spare_islands.txt
spare_islands: $(call built,$(call stage_odb,spares))
	cp $(BUILD)/spares/spare_islands.txt $(SPARE_ISLANDS)

# The same files as built, beside the LEF and Liberty views. Sign-off's rebuilt check holds the
# committed copies to them.
.PHONY: built_views
built_views: $(ARRIVALS) scripts/top_constraints.tcl $(call built,$(FINAL_NET))
	@mkdir -p $(VIEWS_DIR) $(GRADE_DIR)
	$(call top_sdc,$(VIEWS_DIR))
	tclsh scripts/scan_chains.tcl $(CHAIN_LIST) $(FINAL_NET) $(VIEWS_DIR)/$(notdir $(SCAN_CHAINS))
	$(call grade_files_into,$(GRADE_DIR)/$(notdir $(FUNC_SDC)),$(GRADE_DIR)/$(DESIGN_JSON_1GHZ))

# HAND-OFF
# Everything that chip integration gets, in one folder with a manifest: the merged GDS, DEF, final
# netlist with and without fill, decap and tap cells, parasitics per corner from the build, and the
# committed views, top constraints and chain description. The check reads the top constraints with
# the timing models in a top of the block alone, and compares the manifest with the committed one;
# sign-off compares the committed views with the built ones.
.PHONY: handoff handoff_sta handoff_check handoff_manifest
HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_WORK     := $(BUILD)/handoff_work
HANDOFF_MANIFEST ?= views/MANIFEST
HANDOFF_BUILT    := $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NET) $(CORNER_SPEF)
HANDOFF_VIEWS    := views/$(TOP).lef $(call VIEW_LIBS_ALL,views) \
                    $(foreach mode,$(TOP_MODES),views/$(TOP)_$(mode).sdc) views/$(TOP)_1ghz_func.sdc $(SCAN_CHAINS) $(SPARE_ISLANDS)
PHYSICAL_CELLS   := (FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_(R|L|SL)
kit_buffers       = $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz

handoff: $(call built,$(HANDOFF_BUILT))
	@for file in $(HANDOFF_BUILT) $(HANDOFF_VIEWS); do test -f $$file || { echo "no $$file"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_BUILT) $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
	sed -E '/^\s*$(PHYSICAL_CELLS) \S+ \(\);$$/d' $(FINAL_NET) > $(HANDOFF_DIR)/$(TOP)_logic.v
	@! grep -qE '^\s*$(PHYSICAL_CELLS) ' $(HANDOFF_DIR)/$(TOP)_logic.v || { echo "physical cells left in $(TOP)_logic.v"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	cd $(HANDOFF_DIR) && for file in $$(LC_ALL=C ls); do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d ' ' -f 1)"; done > $(abspath $(HANDOFF_WORK))/MANIFEST
	mv $(HANDOFF_WORK)/MANIFEST $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# The top constraints are read with each grade's models at every corner, in both modes at 900 MHz and in
# the functional mode at 1 GHz, and any warning or error fails.
# A run is VIEW:MODE:MODEL:CORNERS; shift mode is read with the shift model at SS and FF and with the
# functional model at TT, where there is no shift model.
comma := ,
HANDOFF_STA_RUNS := $(TOP):func:$(TOP):SS,TT,FF $(TOP):shift:$(SHIFT_VIEW):SS,FF $(TOP):shift:$(TOP):TT \
                    $(TOP)_1ghz:func:$(TOP)_1ghz:SS,TT,FF

handoff_sta: handoff
	@mkdir -p $(HANDOFF_WORK)
	@$(foreach run,$(HANDOFF_STA_RUNS),$(eval fields := $(subst :, ,$(run))) $(eval view := $(word 1,$(fields))) \
	    $(eval mode := $(word 2,$(fields))) $(eval model := $(word 3,$(fields))) \
	    $(foreach corner,$(subst $(comma), ,$(word 4,$(fields))), \
	    echo "top constraints, $(view) $(mode) with $(model) at $(corner)"; \
	    TOP=$(TOP) HANDOFF_DIR=$(HANDOFF_DIR) STA_WORK=$(HANDOFF_WORK) STA_VIEW=$(view) STA_MODEL=$(model) STA_MODE=$(mode) \
	    STA_CORNER=$(corner) STA_KIT_LIB=$(call kit_buffers,$(corner)) sta -exit -no_splash scripts/handoff_sta.tcl \
	    > $(HANDOFF_WORK)/sta_$(view)_$(mode)_$(corner).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/sta_$(view)_$(mode)_$(corner).log; exit 1; }; \
	    grep -q '^READ $(mode) constraints at $(corner)' $(HANDOFF_WORK)/sta_$(view)_$(mode)_$(corner).log || \
	        { echo "sta did not read the $(view) $(mode) constraints at $(corner)"; exit 1; }; \
	    ! grep -iE '^(warning|error)' $(HANDOFF_WORK)/sta_$(view)_$(mode)_$(corner).log || exit 1;))
	@grep -H '^worst slack' $(foreach view,$(VIEW_NAMES),$(HANDOFF_WORK)/sta_$(view)_func_SS.log $(HANDOFF_WORK)/sta_$(view)_func_FF.log) \
	    $(HANDOFF_WORK)/sta_$(TOP)_shift_SS.log $(HANDOFF_WORK)/sta_$(TOP)_shift_FF.log

handoff_check: handoff handoff_sta
	@test -f $(HANDOFF_MANIFEST) || { echo "no $(HANDOFF_MANIFEST)"; exit 1; }
	@diff $(HANDOFF_MANIFEST) $(HANDOFF_DIR)/MANIFEST || { echo "the hand-off differs from $(HANDOFF_MANIFEST)"; exit 1; }
	@echo "HAND-OFF PASS: $$(wc -l < $(HANDOFF_DIR)/MANIFEST) files as in $(HANDOFF_MANIFEST)"

handoff_manifest: handoff
	cp $(HANDOFF_DIR)/MANIFEST $(HANDOFF_MANIFEST)

# WHOLE SIGN-OFF AND RELEASE
# Everything from the RTL: the flow to GDS, the views and the hand-off with its manifest check, the
# project's own checks and their bad cases, and a whole sign-off run of each grade on that build, one
# after the other, each followed by the gate-enable excerpts on its parasitics. make release runs
# sign-off with its release bars.
.PHONY: signoff release own_checks idle_power_1ghz grade_signoff
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=
GRADE_CONFIGS := $(TOP) $(TOP)_1ghz

# Idle power at 1 GHz: the same netlist and bench with the 1 GHz design file's period.
idle_power_1ghz:
	$(MAKE) --no-print-directory idle_power IDLE_POWER_DIR=$(BUILD)/idle_power_1ghz IDLE_POWER_DESIGN=$(DESIGN_JSON_1GHZ)

# A first figure of both grades on the placed block with its clock tree, on wires estimated from the
# placement, before routing.
.PHONY: idle_power_placed
IDLE_POWER_PLACED = $(MAKE) --no-print-directory idle_power IDLE_POWER_STAGE=$(BUILD)/cts \
    IDLE_POWER_WORK=$(BUILD)/idle_power_cts IDLE_POWER_ESTIMATE=1
idle_power_placed:
	$(IDLE_POWER_PLACED) IDLE_POWER_DIR=$(BUILD)/idle_power_cts/$(TOP) IDLE_POWER_DESIGN=$(DESIGN_JSON_900)
	$(IDLE_POWER_PLACED) IDLE_POWER_DIR=$(BUILD)/idle_power_cts/$(TOP)_1ghz IDLE_POWER_DESIGN=$(DESIGN_JSON_1GHZ)

own_checks: check_floorplan check_floorplan_bad equiv checks checks_bad gate_bad clock_report clock_report_bad \
            idle_power idle_power_1ghz idle_power_bad proof_row_wait proof_row_wait_bad spare_report spare_report_bad \
            metal_eco_bad bench_lifetime flush_bench flush_bench_bad

# grade_signoff CONFIG: the whole sign-off of one grade, then its gate-enable excerpts
grade_signoff = signoff run signoff/$(1).toml -D flow=$(BUILD) --out build/signoff/$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) && \
    $(MAKE) --no-print-directory gate_timing SIGNOFF_OUT=build/signoff/$(1) GATE_TIMING_DIR=$(BUILD)/gate_timing_$(1) \
        GATE_TIMING_SDC=$(if $(filter $(TOP),$(1)),$(FUNC_SDC_900),$(FUNC_SDC))

# A failed own check or grade does not stop the others, so that one run shows every failure.
signoff: gds
	$(MAKE) --no-print-directory views built_views handoff_check
	@failed=""; \
	$(MAKE) --no-print-directory -k own_checks || failed="$$failed own_checks"; \
	$(foreach config,$(GRADE_CONFIGS),{ $(call grade_signoff,$(config)); } || failed="$$failed $(config)";) \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# METAL-ONLY ECO
# make metal_eco ECO=eco/NAME lays the edits of eco/NAME/edits onto spare cells of the routed and filled
# database of ECO_FROM (this build unless given), and writes $(BUILD)/eco_NAME/final. That folder is laid
# out as a build whose final stage is the ECO, so the GDS and parasitics steps above run there unchanged.
# The patches of eco/NAME are applied to copies of rtl/ and tb/ in $(BUILD)/eco_NAME, which get their own
# synthesis and design.json for the ECO's sign-off configuration, ECO_CONFIG (signoff/$(TOP)_NAME.toml
# unless eco/NAME/eco.mk names another).
.PHONY: metal_eco eco_sources eco_synth eco_bench eco_signoff

ifneq ($(filter metal_eco eco_%,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO)/edits),)
$(error ECO must name a folder with an edit list, such as ECO=eco/NAME)
endif
endif

ECO_NAME    = $(notdir $(patsubst %/,%,$(ECO)))
-include $(ECO)/eco.mk
ECO_FROM   ?= $(BUILD)
ECO_BUILD   = $(BUILD)/eco_$(ECO_NAME)
ECO_ODB     = $(ECO_BUILD)/final/$(TOP).odb
ECO_GDS     = $(ECO_BUILD)/final/$(TOP).gds
ECO_SPEF    = $(ECO_BUILD)/final/$(TOP)_SS.spef
ECO_PATCHES = $(sort $(wildcard $(ECO)/*.patch))
ECO_STAMP   = $(ECO_BUILD)/sources.stamp
ECO_RTL     = $(addprefix $(ECO_BUILD)/,$(RTL_FILES))
ECO_SYNTH   = $(ECO_BUILD)/synth/$(TOP).v

$(ECO_ODB): $(ECO_FROM)/final/$(TOP).odb $(ECO)/edits flow/metal_eco.tcl $(FLOW_COMMON) $(FAST_MACRO_LIBS)
	@mkdir -p $(@D)
	STAGE=metal_eco BUILD_DIR=$(ECO_FROM) ECO_EDITS=$(ECO)/edits ECO_OUT=$(@D) $(PNR_RUN) flow/metal_eco.tcl \
	    2>&1 | tee $(@D)/metal_eco.log

# -o keeps the inner make from taking the ECO's database for a flow stage and rebuilding it.
$(ECO_GDS): $(ECO_ODB) flow/gds.py
	rm -f $@
	$(MAKE) --no-print-directory gds BUILD=$(ECO_BUILD) -o $(ECO_ODB)

$(ECO_SPEF): $(ECO_ODB) scripts/extract.tcl
	rm -f $(ECO_BUILD)/final/$(TOP)_*.spef
	$(MAKE) --no-print-directory spef BUILD=$(ECO_BUILD) CHECK_BUILT=1

metal_eco: $(ECO_GDS) $(ECO_SPEF)
	@sed -n '/^edit /,/^ECO nets routed again/p' $(ECO_BUILD)/final/metal_eco.log

# The bad case asks for a gate that no island holds, and the stage must stop on it.
.PHONY: metal_eco_bad
metal_eco_bad: $(call built,$(BUILD)/final/$(TOP).odb)
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory $(BUILD)/eco_no_spare/final/$(TOP).odb ECO=tests/cases/no_spare \
	    > $(CHECKS_DIR)/metal_eco_bad.log 2>&1; then echo "metal_eco took a gate that no spare offers"; exit 1; fi
	@grep -q 'tests/cases/no_spare/edits line 3: no free spare for MAJ' $(CHECKS_DIR)/metal_eco_bad.log || \
	    { echo "metal_eco did not stop on the missing spare"; exit 1; }
	@grep 'no free spare' $(CHECKS_DIR)/metal_eco_bad.log

# SOURCES OF THE ECO
# The patches are applied in name order and must fit exactly. design.json of the copy names the patched
# rtl/ and tb/, and the project's own files otherwise.
$(ECO_STAMP): $(ECO_PATCHES) $(wildcard rtl/* tb/*)
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	$(foreach patch,$(ECO_PATCHES),patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_BUILD) < $(patch);)
	touch $@

$(ECO_BUILD)/design.json: $(DESIGN_JSON) $(ECO_STAMP) $(wildcard $(ECO)/eco.mk)
	python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
	    copy = lambda path: "$(ECO_BUILD)/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	    design["files"] = [copy(path) for path in design["files"]]; \
	    design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	    design["bench"]["plusargs"] += [run.replace(",", " ") for run in "$(ECO_BENCH_ADDED)".split()]; \
	    design["model"] = copy(design["model"]); \
	    json.dump(design, open("$@", "w"), indent=2)'

eco_sources: $(ECO_STAMP) $(ECO_BUILD)/design.json

$(ECO_SYNTH): $(ECO_STAMP) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(@D) $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

eco_synth: $(ECO_SYNTH)

# BENCH OF THE ECO
# The patched testbench is built as sign-off builds it, once on the patched RTL and once on the frozen
# RTL. Every run must pass on the patched RTL, and ECO_BENCH_SHOWN must fail on the frozen RTL, which
# shows that the testbench sees the change.
# eco/NAME/eco.mk may add runs (ECO_BENCH_ADDED, one plusarg list each, commas for spaces) and name the
# run that must fail on the frozen RTL.
ECO_BENCH_DIR    = $(ECO_BUILD)/bench
ECO_BENCH_ADDED ?=
ECO_BENCH_RUNS  ?= $(BENCH_16_RUNS) $(ECO_BENCH_ADDED)
ECO_BENCH_SHOWN ?= +test=regs
ECO_BENCH_FILES  = $(patsubst tb/%,$(ECO_BUILD)/tb/%,$(BENCH_SOURCES))

# eco_bench_build NAME, RTL
define eco_bench_build
	$(SIM_COMPILE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -Wno-UNOPTFLAT -j $(THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0' \
	    --top-module knutsford_qm_tb --Mdir $(ECO_BENCH_DIR)/$(1) -o bench $(GATE_MODEL) $(2) $(ECO_BENCH_FILES) \
	    > $(ECO_BENCH_DIR)/$(1).log 2>&1 || { tail -n 40 $(ECO_BENCH_DIR)/$(1).log; exit 1; }
endef

# eco_bench_run NAME runs the bench NAME with the plusargs in run, commas for spaces, and sets status and
# result, the log's last line apart from the model's notes.
eco_bench_run = log=$(ECO_BENCH_DIR)/$(1)_$${run//[+=,]/}.log; status=0; \
    $(ECO_BENCH_DIR)/$(1)/bench +verilator+seed+1 $${run//,/ } +period_ns=$(BENCH_16_PERIOD) > $$log 2>&1 || status=$$?; \
    result=$$(grep -v '^- ' $$log | tail -n 1)

eco_bench: $(ECO_STAMP)
	@test -n "$(BENCH_SOURCES)" -a -n "$(ECO_BENCH_RUNS)" -a -n "$(BENCH_16_PERIOD)" || { echo "no bench, runs or clock in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(GATE_MODEL)" || { echo "no clock gate model in $(KIT_MODELS)"; exit 1; }
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)
	$(call eco_bench_build,patched,$(ECO_RTL))
	$(call eco_bench_build,frozen,$(RTL_FILES))
	@failed=0; for run in $(ECO_BENCH_RUNS); do $(call eco_bench_run,patched); \
	    if [ $$status -eq 0 -a "$$result" = "BENCH PASS" ]; then echo "PASS patched RTL $${run//,/ }"; \
	    else echo "FAIL patched RTL $${run//,/ } ($$log)"; failed=1; fi; done; \
	run=$$(echo '$(ECO_BENCH_SHOWN)' | tr ' ' ,); $(call eco_bench_run,frozen); \
	if [ "$${result%% (*}" = "BENCH FAIL" ]; then echo "FAIL frozen RTL $${run//,/ }, as it must: $$result"; \
	    grep -m 3 '^ERROR' $$log; \
	else echo "the frozen RTL gives \"$$result\" in $${run//,/ }, not BENCH FAIL ($$log)"; failed=1; fi; \
	exit $$failed

# START OF THE ECO
# The base build must be the released layout that the edit list was written against: its GDS, DEF,
# netlists and parasitics must equal the rows of the start manifest, the hand-off manifest of that
# release.
.PHONY: eco_start_check
empty           :=
space           := $(empty) $(empty)
ECO_START_FILES := $(TOP).gds $(TOP).def $(TOP).v $(TOP)_logic.v $(foreach corner,SS TT FF,$(TOP)_$(corner).spef)
ECO_START_ROWS   = grep -E '^($(subst $(space),|,$(subst .,\.,$(ECO_START_FILES)))) '

eco_start_check: handoff
	@test -f $(ECO)/start.MANIFEST || { echo "no $(ECO)/start.MANIFEST"; exit 1; }
	@$(ECO_START_ROWS) $(ECO)/start.MANIFEST > $(HANDOFF_WORK)/start_expected
	@$(ECO_START_ROWS) $(HANDOFF_DIR)/MANIFEST > $(HANDOFF_WORK)/start_built
	@test $$(wc -l < $(HANDOFF_WORK)/start_expected) -eq $(words $(ECO_START_FILES)) || \
	    { echo "$(ECO)/start.MANIFEST lacks rows of $(ECO_START_FILES)"; exit 1; }
	@diff $(HANDOFF_WORK)/start_expected $(HANDOFF_WORK)/start_built || \
	    { echo "the build is not the layout that $(ECO) starts from"; exit 1; }
	@echo "ECO START PASS: $(words $(ECO_START_FILES)) files as in $(ECO)/start.MANIFEST"

# Every run of the ECO's bench on the patched RTL at 16 queues, as bench_16 runs the frozen one.
.PHONY: eco_bench_16
eco_bench_16: $(ECO_STAMP)
	$(MAKE) --no-print-directory bench_16 BENCH_16_DIR=$(ECO_BUILD)/bench_16 BENCH_16_FROM=$(ECO_BUILD)/ \
	    BENCH_16_TB="$(ECO_BENCH_FILES)" BENCH_16_RUNS="$(ECO_BENCH_RUNS)"

# SIGN-OFF OF THE ECO
# The ECO's own checks (frozen, rtl and equiv) run by default. ECO_SIGNOFF_FLAGS can name others, or be
# left empty for a whole run.
ECO_SIGNOFF_FLAGS ?= --only frozen,rtl,equiv
ECO_CONFIG        ?= signoff/$(TOP)_$(ECO_NAME).toml

eco_signoff: $(ECO_GDS) $(ECO_SYNTH) $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) -D flow=$(ECO_FROM) -D eco=$(ECO_BUILD) --out $(ECO_BUILD)/signoff \
	    -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS)

# HAND-OFF AND OWN CHECKS OF THE ECO
# The views, top constraints and chain description are written from the ECO's layout, and the hand-off
# check holds them and the ECO's GDS, netlists and parasitics to views/MANIFEST. The own checks run on
# the ECO's layout and patched sources, in its folder: the clock report, idle power on the patched
# bench, the scan shift through the routed netlist, the four-state reset check of the patched RTL, the
# cell report of the routed database and the spare report, which counts the free spares alone. Idle
# power builds its runs and dumps in the ECO's folder, with the ECO's database taken as made.
.PHONY: eco_handoff eco_checks eco_prepare
ECO_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) CHECK_BUILT=1 CHECKS_DIR=$(ECO_BUILD)/checks \
    DESIGN_JSON=$(ECO_BUILD)/design.json RTL_FILES="$(ECO_RTL)" CHAIN_LIST=$(ECO_FROM)/scan_stitch/chains.rpt

eco_handoff: $(ECO_GDS) $(ECO_SPEF)
	$(ECO_CHECK_MAKE) views built_views handoff_check

eco_checks: $(ECO_GDS) $(ECO_SPEF) $(ECO_BUILD)/design.json
	$(ECO_CHECK_MAKE) handoff
	$(ECO_CHECK_MAKE) clock_report
	$(ECO_CHECK_MAKE) CHECK_BUILT= -o $(ECO_ODB) idle_power
	$(ECO_CHECK_MAKE) scan_shift PLACED_NET=$(ECO_BUILD)/handoff/$(TOP)_logic.v
	$(ECO_CHECK_MAKE) xcheck
	$(ECO_CHECK_MAKE) cell_report CELL_REPORT_INPUT=$(ECO_ODB)
	$(ECO_CHECK_MAKE) spare_report

# The layout picture of the ECO, with the nets that it routed again highlighted.
.PHONY: eco_image
eco_image: $(ECO_ODB)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_ODB) image \
	    IMAGE_NETS="$$(sed -n 's/^ECO nets routed again: //p' $(ECO_BUILD)/final/metal_eco.log)"

# Worst setup and hold through the cells whose pins the edit list moves, on the start layout and on the
# changed one, for the ECO's run record.
.PHONY: eco_paths
eco_paths: $(ECO_ODB) scripts/eco_paths.tcl
	@mkdir -p $(ECO_BUILD)/checks
	$(foreach db,$(ECO_FROM)/final/$(TOP).odb $(ECO_ODB),ECO_PATHS_DB=$(db) ECO_EDITS=$(ECO)/edits PNR_HOOK= \
	    $(PNR_SCRIPT) scripts/eco_paths.tcl > $(ECO_BUILD)/checks/eco_paths_$(notdir $(patsubst %/final/$(TOP).odb,%,$(db))).log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/checks/eco_paths_*.log; exit 1; };)
	@sed -n '/^Worst slack/,$$p' $(ECO_BUILD)/checks/eco_paths_*.log

# Beside the base's sign-off run the base database is taken as made (-o), so that only that lane checks
# the stages' stamps.
eco_prepare:
	$(MAKE) --no-print-directory -o $(ECO_FROM)/final/$(TOP).odb metal_eco eco_synth eco_sources ECO=$(ECO)
	$(MAKE) --no-print-directory -o $(ECO_FROM)/final/$(TOP).odb eco_handoff eco_bench eco_bench_16 eco_checks eco_paths \
	    ECO=$(ECO)
