# ==========================================================================
# Makefile   Build of ptc from RTL to GDS, sign-off and views
# ==========================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS   += --no-builtin-rules

DESIGN := ptc
BUILD  := build/$(DESIGN)

include tools/tools.mk

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# The RTL list is the one in design.json. Without that file the package
# goes first and the other modules follow.
DESIGN_JSON ?= design.json

ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
RTL_FILES := $(wildcard rtl/ptc_pkg.sv) $(filter-out rtl/ptc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Folder of the block's own constraints
CONSTRAINTS_DIR ?= constraints
FUNC_SDC        := $(CONSTRAINTS_DIR)/func.sdc
# The constraints as the build reads them: the file and the grade's period
FUNC_SDC_INPUTS  = $(FUNC_SDC) $(BUILD_PERIOD)

# --------------------------------------------------------------------------
# Speed grades
# --------------------------------------------------------------------------

# Each grade has its own sign-off configuration, which sets the core clock
# period of constraints/func.sdc in its [vars]: ptc for the 90 Hz panel
# rate, ptc_96hz for the 96 Hz one. The one layout is built and repaired
# against BUILD_GRADE, and judged at every grade.
GRADES      := ptc ptc_96hz
BUILD_GRADE ?= ptc_96hz

# Entries that both grades' configurations include
COMMON_CONFIG := signoff/$(DESIGN)_common.toml

# $(call grade_period,GRADE): the grade's core clock period in ps
grade_period = $(or $(shell python3 -c 'import tomllib; \
	print(tomllib.load(open("signoff/$(1).toml", "rb"))["vars"]["clk_period_ps"])' 2>/dev/null), \
	$(error signoff/$(1).toml gives no clk_period_ps))

export PTC_CLK_PERIOD := $(call grade_period,$(BUILD_GRADE))

# The period that the build targets, rewritten only when it changes, so
# that the stages which read the constraints are redone on a new period.
BUILD_PERIOD := $(BUILD)/build_period.txt
$(shell mkdir -p $(BUILD) && { [ "$$(cat $(BUILD_PERIOD) 2>/dev/null)" = "$(PTC_CLK_PERIOD)" ] \
	|| echo "$(PTC_CLK_PERIOD)" > $(BUILD_PERIOD); })

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

FLOW_HOME           ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM

# Threshold voltages that synthesis may use, and all that the router may add
VT     ?= LVT RVT
ALL_VT := LVT RVT SLVT

# $(call kit_libraries,CORNER,VT_LIST)
kit_libraries = $(strip $(foreach vt,$(2), \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib))

export SLOW_LIB_FILES  := $(call kit_libraries,SS,$(VT))
export CHECK_LIB_FILES := $(call kit_libraries,SS,$(ALL_VT))
export ADDITIONAL_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------

export PTC_TOP     := $(DESIGN)
export PTC_BUILD   := $(BUILD)
export PTC_NETLIST := $(BUILD)/synth/$(DESIGN).v
export PTC_SDC     := $(FUNC_SDC)
export PTC_THREADS := $(ROUTER_THREADS)

.PHONY: all synth synth-timing floorplan place picture ci-flow equivalence early ci \
	cts route finish views gds signoff clean

all: place

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) $(FUNC_SDC_INPUTS) tools/synth.tcl tools/tools.mk
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(FUNC_SDC),$(RTL_FILES))
	cp $(FUNC_SDC) $(BUILD)/synth/$(DESIGN).sdc

synth-timing: $(BUILD)/synth/timing.rpt

$(BUILD)/synth/timing.rpt: $(BUILD)/synth/$(DESIGN).v tools/synth_timing.tcl
	PTC_REPORT=$@ $(call run_router,tools/synth_timing.tcl,$(BUILD)/synth/timing.log)

# --------------------------------------------------------------------------
# Floorplan and placement
# --------------------------------------------------------------------------

floorplan: $(BUILD)/scan/$(DESIGN).odb

place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v flow/settings.tcl flow/floorplan.tcl
	mkdir -p $(@D)
	$(call run_router,flow/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/settings.tcl flow/pdn.tcl
	mkdir -p $(@D)
	$(call run_router,flow/pdn.tcl,$(@D)/pdn.log)

$(BUILD)/pins/$(DESIGN).odb: $(BUILD)/pdn/$(DESIGN).odb flow/settings.tcl flow/pins.tcl \
		constraints/pin_order.txt
	mkdir -p $(@D)
	$(call run_router,flow/pins.tcl,$(@D)/pins.log)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/pins/$(DESIGN).odb flow/settings.tcl flow/scan_swap.tcl
	mkdir -p $(@D)
	$(call run_router,flow/scan_swap.tcl,$(@D)/scan.log)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/stitch/$(DESIGN).odb flow/settings.tcl flow/place.tcl $(FUNC_SDC_INPUTS)
	mkdir -p $(@D)
	$(call run_router,flow/place.tcl,$(@D)/place.log)

# --------------------------------------------------------------------------
# Scan chains, register copies and clock tree
# --------------------------------------------------------------------------

.PHONY: stitch clone scan-check clock-skew

# Stage whose netlist the scan shift simulation reads. SCAN_DAMAGE=reorder
# or break simulates a copy with one chain damaged, which must fail. A clock
# may follow (break:clk, say), and the first chain of that clock is damaged.
SCAN_STAGE  ?= cts
SCAN_DAMAGE ?=

stitch: $(BUILD)/stitch/$(DESIGN).odb

clone: $(BUILD)/clone/$(DESIGN).odb

cts: $(BUILD)/cts/$(DESIGN).odb

# The chains are stitched by location after the first global placement,
# which the placement stage then repairs and legalizes.
$(BUILD)/stitch/$(DESIGN).odb: $(BUILD)/scan/$(DESIGN).odb flow/settings.tcl flow/scan_stitch.tcl \
		$(FUNC_SDC_INPUTS)
	mkdir -p $(@D)
	$(call run_router,flow/scan_stitch.tcl,$(@D)/stitch.log)

# The record of the copies is kept in runs/, and the register comparison's
# list of copied registers in signoff/$(DESIGN)_common.toml, which both
# grades' configurations include, is written from it.
$(BUILD)/clone/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb flow/settings.tcl flow/clone.tcl $(FUNC_SDC_INPUTS) \
		scripts/retimed_list.py
	mkdir -p $(@D)
	$(call run_router,flow/clone.tcl,$(@D)/clone.log)
	cp $(@D)/clones.rst runs/clones.rst
	python3 scripts/retimed_list.py write --config $(COMMON_CONFIG) --copies runs/clones.rst

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/clone/$(DESIGN).odb flow/settings.tcl flow/cts.tcl $(FUNC_SDC_INPUTS) \
		constraints/shift.sdc
	mkdir -p $(@D)
	$(call run_router,flow/cts.tcl,$(@D)/cts.log)

scan-check: $(BUILD)/$(SCAN_STAGE)/$(DESIGN).v
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" python3 scripts/scan_shift.py --netlist $< \
		--chains $(BUILD)/$(SCAN_STAGE)/chains.txt --cells $(PLATFORM_DIR)/verilog/stdcell \
		--out $(BUILD)/scan_shift$(if $(SCAN_DAMAGE),_$(subst :,_,$(SCAN_DAMAGE))) \
		$(if $(SCAN_DAMAGE),--damage $(SCAN_DAMAGE))

# Stage and corners of the clock skew check, which runs at each grade with
# its period, since the bound is a share of it. A routed stage is extracted,
# unless SKEW_PARASITICS names a folder with SS.spef and FF.spef.
SKEW_STAGE       ?= cts
SKEW_CORNERS     ?= SS FF
SKEW_PARASITICS  ?=

clock-skew: $(BUILD)/$(SKEW_STAGE)/$(DESIGN).odb
	mkdir -p $(BUILD)/checks
	failed=""; \
	$(foreach grade,$(GRADES),for corner in $(SKEW_CORNERS); do \
		PTC_CHECK_STAGE=$(SKEW_STAGE) PTC_SKEW_CORNER=$$corner PTC_SKEW_PARASITICS=$(SKEW_PARASITICS) \
			PTC_CLK_PERIOD=$(call grade_period,$(grade)) \
			$(call run_router,scripts/clock_skew.tcl,$(BUILD)/checks/clock_skew_$(SKEW_STAGE)_$(grade)_$$corner.log) \
			|| failed="$$failed $(grade)/$$corner"; \
	done; ) \
	if [ -n "$$failed" ]; then echo "clock skew fails at:$$failed" >&2; exit 1; fi

# --------------------------------------------------------------------------
# Routing and finishing
# --------------------------------------------------------------------------

.PHONY: eco

# Last stage of the clock tree, from which routing starts
ROUTE_INPUT  ?= cts

# Database from which the fill and the final views are made: route, eco
# after an ECO round, or mend for release 1.7's change on release 1.6's
# layout (below), which is the default outside that base's own build
MEND_BASE := build/release16
FINISH_INPUT ?= $(if $(filter $(BUILD),$(MEND_BASE)),route,mend)

# Folder of sign-off's parasitics (SS.spef, FF.spef) for the ECO round. Left
# empty, the round extracts the routed database itself.
ECO_PARASITICS ?=

SHIFT_SDC := $(CONSTRAINTS_DIR)/shift.sdc
export PTC_SHIFT_SDC := $(SHIFT_SDC)

# The router also times the fast corner, in every threshold voltage that
# repair may use.
export PTC_FAST_LIBRARIES := $(call kit_libraries,FF,$(ALL_VT))

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_VT_TAGS    := R L SL
GDS_OPTIONS     = --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(GDS_VT_TAGS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach vt,$(GDS_VT_TAGS),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	--allow-empty '^fakeram'

route: $(BUILD)/route/$(DESIGN).odb

finish: $(BUILD)/final/$(DESIGN).odb

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/grt/$(DESIGN).odb: $(BUILD)/$(ROUTE_INPUT)/$(DESIGN).odb flow/settings.tcl flow/route.tcl \
		$(FUNC_SDC_INPUTS) $(SHIFT_SDC)
	mkdir -p $(@D)
	PTC_ROUTE_STEP=global PTC_ROUTE_FROM=$(ROUTE_INPUT) \
		$(call run_router,flow/route.tcl,$(@D)/grt.log)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/grt/$(DESIGN).odb flow/settings.tcl flow/route.tcl
	mkdir -p $(@D)
	PTC_ROUTE_STEP=detail $(call run_router,flow/route.tcl,$(@D)/route.log)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/$(FINISH_INPUT)/$(DESIGN).odb flow/settings.tcl flow/finish.tcl
	mkdir -p $(@D)
	PTC_FINISH_FROM=$(FINISH_INPUT) $(call run_router,flow/finish.tcl,$(@D)/finish.log)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $(GDS_OPTIONS) --def $< --output $@ 2>&1 | tee $(@D)/gds.log

# The routed tree is evened out on extracted wires before the ECO round.
$(BUILD)/balance/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/settings.tcl flow/balance.tcl \
		$(FUNC_SDC_INPUTS) $(CLOCK_BALANCE_HOOK)
	mkdir -p $(@D)
	PTC_CLOCK_BALANCE_HOOK=$(CLOCK_BALANCE_HOOK) $(call run_router,flow/balance.tcl,$(@D)/balance.log)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/balance/$(DESIGN).odb flow/settings.tcl flow/eco.tcl \
		$(FUNC_SDC_INPUTS) $(SHIFT_SDC)
	mkdir -p $(@D)
	PTC_ECO_FROM=balance PTC_ECO_PARASITICS=$(ECO_PARASITICS) $(call run_router,flow/eco.tcl,$(@D)/eco.log)

# --------------------------------------------------------------------------
# Release 1.7: logic change on release 1.6's layout
# --------------------------------------------------------------------------

# Release 1.6's layout is built from its own sources, which
# eco/release16.patch restores from the current ones, and must be release
# 1.6's to the byte. The change is then made on its routed database after
# the ECO round (specification, section 15), and the block's own build
# keeps only synthesis of the current RTL for the comparisons.
MEND_BASE_SRC     := $(MEND_BASE)/src
MEND_BASE_DEF_MD5 := 6338158ab289ac6c26f83d484cbfe750
MEND_BASE_MAKE     = $(MAKE) BUILD=$(MEND_BASE) DESIGN_JSON=$(MEND_BASE_SRC)/design.json \
	CONSTRAINTS_DIR=$(MEND_BASE_SRC)/constraints

ifeq ($(BUILD),$(MEND_BASE))

eco: $(BUILD)/eco/$(DESIGN).odb
	$(MAKE) FINISH_INPUT=eco gds

else

# Sign-off compares the final netlist with the synthesized netlist of the
# current RTL, which the change itself does not read.
eco: $(BUILD)/mend/$(DESIGN).odb $(BUILD)/synth/$(DESIGN).v
	$(MAKE) FINISH_INPUT=mend gds

$(MEND_BASE_SRC)/design.json: design.json $(wildcard rtl/*.sv) constraints/func.sdc constraints/shift.sdc \
		eco/release16.patch
	rm -rf $(MEND_BASE_SRC)
	mkdir -p $(MEND_BASE_SRC)
	cp -r rtl constraints $(MEND_BASE_SRC)/
	patch -p1 --no-backup-if-mismatch --quiet -d $(MEND_BASE_SRC) < eco/release16.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = ["$(MEND_BASE_SRC)/" + name for name in design["files"]]; \
		json.dump(design, sys.stdout, indent=1)' > $@

# The base's stages are made by a make of their own, which also writes the
# copy list and the register comparison's list, since the change copies no
# register.
$(MEND_BASE)/base_checked.txt: $(MEND_BASE_SRC)/design.json
	$(MEND_BASE_MAKE) FINISH_INPUT=eco $(MEND_BASE)/final/$(DESIGN).def
	echo "$(MEND_BASE_DEF_MD5)  $(MEND_BASE)/final/$(DESIGN).def" | md5sum --check - > $@

$(BUILD)/mend/$(DESIGN).odb: $(MEND_BASE)/base_checked.txt flow/settings.tcl flow/mend.tcl
	mkdir -p $(@D)
	PTC_MEND_BASE=$(MEND_BASE)/eco $(call run_router,flow/mend.tcl,$(@D)/mend.log)

endif

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

.PHONY: views-commit readback readback-views

VIEWS_DIR := $(BUILD)/views
VIEWS_RUN := $(BUILD)/views_run
FINAL     := $(BUILD)/final/$(DESIGN)

# Views kept under version control in views/, which the sign-off run holds
# equal to the ones just built. The GDS, the netlist and the parasitics are
# only built. The func constraints are handed off for each grade, as
# GRADE_func.sdc at the grade's period.
MODEL_VIEWS  := $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_shift_ss.lib $(DESIGN)_shift_ff.lib
FUNC_VIEWS   := $(addsuffix _func.sdc,$(GRADES))
KEPT_VIEWS   := $(DESIGN).lef $(MODEL_VIEWS) $(FUNC_VIEWS) $(DESIGN)_shift.sdc \
	pin_order.txt scan_chains.txt
LAYOUT_VIEWS := $(addprefix $(VIEWS_DIR)/,$(DESIGN).spef $(DESIGN).lef $(DESIGN).v pin_order.txt \
	scan_chains.txt)
VIEW_MODES   := func shift
VIEW_CORNERS := SS FF

# Core clock period of each grade in ps, as GRADE_PERIOD_ptc and so on,
# and a record of them that is rewritten only when one changes, so that the
# hand-off constraints are written again on a new period
$(foreach grade,$(GRADES),$(eval GRADE_PERIOD_$(grade) := $(call grade_period,$(grade))))
GRADE_PERIODS := $(VIEWS_RUN)/grade_periods.txt
$(shell mkdir -p $(VIEWS_RUN) && { [ "$$(cat $(GRADE_PERIODS) 2>/dev/null)" = \
	"$(foreach grade,$(GRADES),$(grade)=$(GRADE_PERIOD_$(grade)))" ] \
	|| echo "$(foreach grade,$(GRADES),$(grade)=$(GRADE_PERIOD_$(grade)))" > $(GRADE_PERIODS); })

# The timer's sessions run four at a time, one thread each.
TIMER      := sta -no_splash -exit
TIMER_JOBS := 4

# Each corner's session reads only that corner's libraries, in every
# threshold voltage that the router may have used.
VIEW_LIBRARIES_SS := $(call kit_libraries,SS,$(ALL_VT)) $(ADDITIONAL_LIBS)
VIEW_LIBRARIES_FF := $(call kit_libraries,FF,$(ALL_VT)) $(ADDITIONAL_LIBS)

# The block's own constraints hold scan_en at its port, which holds the
# clock gates' test enable at 1. The kit's sequential libraries then pass no
# rising edge through a gate in the timer, so the block's own constraints
# are timed with run-time copies in which the gates' clock arc is read as
# sign-off reads it (flow/open_gate_liberty.tcl). The hand-off constraints
# and the models need no copy.
OPEN_GATE_DIR := $(VIEWS_RUN)/liberty
open_gate = $(foreach library,$(1),$(if $(findstring _SEQ_,$(notdir $(library))), \
	$(OPEN_GATE_DIR)/$(notdir $(library)),$(library)))
OWN_LIBRARIES_SS := $(strip $(call open_gate,$(VIEW_LIBRARIES_SS)))
OWN_LIBRARIES_FF := $(strip $(call open_gate,$(VIEW_LIBRARIES_FF)))
OPEN_GATE_LIBRARIES := $(filter $(OPEN_GATE_DIR)/%,$(OWN_LIBRARIES_SS) $(OWN_LIBRARIES_FF))

$(OPEN_GATE_DIR)/%.lib: $(LIB_DIR)/%.lib flow/open_gate_liberty.tcl
	mkdir -p $(@D)
	tclsh flow/open_gate_liberty.tcl $< $@

views: $(addprefix $(VIEWS_DIR)/,$(KEPT_VIEWS) $(DESIGN).gds)

$(LAYOUT_VIEWS) &: $(FINAL).odb flow/settings.tcl flow/views.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_RUN)
	PTC_VIEW_STEP=layout PTC_VIEW_CORNER=SS PTC_VIEW_LIBRARIES="$(VIEW_LIBRARIES_SS)" \
		PTC_VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN).spef PTC_VIEWS=$(VIEWS_DIR) \
		$(call run_router,flow/views.tcl,$(VIEWS_RUN)/layout.log)

# The register at the mean clock arrival is found by the timer that sign-off
# uses, in one session for each hand-off file and corner as sign-off times
# them, the func ones at their grade's period. The sign-off procedures take
# another branch in the router and pick other registers there.
HANDOFF_SDC := $(basename $(FUNC_VIEWS)) $(DESIGN)_shift
REFERENCES  := $(foreach view,$(HANDOFF_SDC),$(foreach corner,$(VIEW_CORNERS), \
	$(VIEWS_RUN)/references_$(view)_$(corner).txt))

# $(call handoff_source,VIEW) and $(call handoff_period,VIEW): the block's
# own constraints of a hand-off file, and the period it is written at
# (shift mode has none)
handoff_source = $(if $(filter %_func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
handoff_period = $(if $(filter %_func,$(1)),$(GRADE_PERIOD_$(patsubst %_func,%,$(1))))

# $(call resolve_session,VIEW,CORNER)
resolve_session = PTC_SDC_STEP=resolve PTC_SDC_SOURCE=$(call handoff_source,$(1)) \
	PTC_CLK_PERIOD=$(call handoff_period,$(1)) PTC_TOP=$(DESIGN) \
	PTC_VIEW_LIBRARIES="$(OWN_LIBRARIES_$(2))" PTC_VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	PTC_VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN).spef PTC_SDC_REFERENCES=$(VIEWS_RUN)/references_$(1)_$(2).txt \
	$(TIMER) flow/handoff_sdc.tcl > $(VIEWS_RUN)/references_$(1)_$(2).log 2>&1

$(REFERENCES) &: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef flow/handoff_sdc.tcl \
		$(addprefix $(CONSTRAINTS_DIR)/,$(addsuffix .sdc,$(VIEW_MODES))) $(OPEN_GATE_LIBRARIES) $(GRADE_PERIODS)
	mkdir -p $(VIEWS_RUN)
	( $(foreach view,$(HANDOFF_SDC),$(foreach corner,$(VIEW_CORNERS), \
		echo '$(call resolve_session,$(view),$(corner))';)) ) > $(VIEWS_RUN)/references.sh
	if ! xargs -d '\n' -P $(TIMER_JOBS) -I SESSION sh -c SESSION < $(VIEWS_RUN)/references.sh; then \
		echo "a reference session failed: see $(VIEWS_RUN)" >&2; rm -f $(REFERENCES); exit 1; fi

$(addprefix $(VIEWS_DIR)/,$(addsuffix .sdc,$(HANDOFF_SDC))): $(VIEWS_DIR)/%.sdc: \
		$(addprefix $(CONSTRAINTS_DIR)/,$(addsuffix .sdc,$(VIEW_MODES))) $(REFERENCES) flow/handoff_sdc.tcl
	PTC_SDC_STEP=assemble PTC_SDC_SOURCE=$(call handoff_source,$*) \
		PTC_CLK_PERIOD=$(call handoff_period,$*) PTC_TOP=$(DESIGN) PTC_SDC_OUTPUT=$@ \
		PTC_SDC_REFERENCES_SS=$(VIEWS_RUN)/references_$*_SS.txt \
		PTC_SDC_REFERENCES_FF=$(VIEWS_RUN)/references_$*_FF.txt \
		tclsh flow/handoff_sdc.tcl

# One set of timing models serves both grades. The models of func mode are
# written from the hand-off constraints of BUILD_GRADE, and none of their
# arcs depends on the clock period: the inputs' setup and hold margins,
# the delays to the outputs and the clock tree's insertion delay are
# measured from the clock edge, and the integrator's top gives the period.
# The read-back holds them against flat timing at every grade.

# The models are written without driving cells, so that no arc counts the
# clock port's driver. A driving cell that the line filter cannot remove
# stops the build.
$(VIEWS_RUN)/func_model.sdc: $(VIEWS_DIR)/$(BUILD_GRADE)_func.sdc
$(VIEWS_RUN)/shift_model.sdc: $(VIEWS_DIR)/$(DESIGN)_shift.sdc
$(VIEWS_RUN)/func_model.sdc $(VIEWS_RUN)/shift_model.sdc:
	if grep -n 'set_driving_cell.*\\$$' $<; then \
		echo "$<: set_driving_cell continues over lines" >&2; exit 1; fi
	sed '/^set_driving_cell /d' $< > $@
	if grep -n 'set_driving_cell' $@; then \
		echo "$@: a driving cell is left in the model constraints" >&2; exit 1; fi

# A model's name is ptc_CORNER.lib in func mode, as in release 1.0, and
# ptc_MODE_CORNER.lib in shift mode.
view_corner = $(if $(filter ss,$(1)),SS,FF)

# $(call write_model,MODE,CORNER_TAG)
write_model = PTC_VIEW_STEP=model PTC_VIEW_MODE=$(1) PTC_VIEW_CORNER=$(call view_corner,$(2)) \
	PTC_VIEW_LIBRARIES="$(VIEW_LIBRARIES_$(call view_corner,$(2)))" \
	PTC_VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN).spef PTC_VIEWS=$(VIEWS_DIR) \
	PTC_VIEW_SDC=$(VIEWS_RUN)/$(1)_model.sdc PTC_VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) \
	$(call run_router,flow/views.tcl,$(VIEWS_RUN)/model_$(1)_$(2).log)

$(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib: \
		$(FINAL).odb $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_RUN)/func_model.sdc \
		flow/settings.tcl flow/views.tcl $(VIEW_TIMING_HOOK)
	$(call write_model,func,$*)

$(VIEWS_DIR)/$(DESIGN)_shift_ss.lib $(VIEWS_DIR)/$(DESIGN)_shift_ff.lib: $(VIEWS_DIR)/$(DESIGN)_shift_%.lib: \
		$(FINAL).odb $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_RUN)/shift_model.sdc \
		flow/settings.tcl flow/views.tcl $(VIEW_TIMING_HOOK)
	$(call write_model,shift,$*)

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL).gds
	mkdir -p $(@D)
	cp $< $@

# After the last layout run, the views just built replace the committed
# ones: make views-commit, then commit views/.
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(KEPT_VIEWS)) views/

# --------------------------------------------------------------------------
# Read-back of the hand-off views
# --------------------------------------------------------------------------

# Views read back as an integrator reads them: the abstract in the router,
# and the constraints and timing models in the timer, one corner a session.
# Each grade of READBACK_GRADES is read back in a folder of its own, with
# its func constraints, the shift constraints and the one set of models,
# every session at the grade's period. READBACK_VIEWS can name a damaged
# copy, which must fail, with its own READBACK_DIR.
READBACK_VIEWS  ?= $(VIEWS_DIR)
READBACK_DIR    ?= $(BUILD)/readback
READBACK_GRADES ?= $(GRADES)

# A model arc may be optimistic against the flat timing by at most
# READBACK_TOLERANCE, about what the router's and the timer's delay
# calculation differ by on one path, and pessimistic by at most 2% of the
# grade's core clock period, rounded down to 0.01 ps (17.86 ps at 893 ps,
# 16.74 ps at 837 ps). The models carry the block's derates, so the top
# puts none on the block's cell.
READBACK_TOLERANCE := 1.0
readback_pessimism = $(shell awk 'BEGIN { printf "%.2f", int($(GRADE_PERIOD_$(1)) * 2) / 100 }')

# $(call readback_grade,GRADE): settings of every session of a grade
readback_grade = PTC_CLK_PERIOD=$(GRADE_PERIOD_$(1)) PTC_TOP=$(DESIGN) \
	PTC_READBACK_VIEWS=$(READBACK_VIEWS) PTC_READBACK_OUT=$(READBACK_DIR)/$(1)

# $(call readback_timer,GRADE,STEP,MODE,CORNER,LOG,LIBRARIES,MORE_SETTINGS)
# A session that fails adds its name to failed.txt.
readback_timer = PTC_READBACK_STEP=$(2) PTC_READBACK_MODE=$(3) PTC_READBACK_CORNER=$(4) \
	PTC_READBACK_LIBRARIES="$(6)" $(call readback_grade,$(1)) \
	PTC_READBACK_HANDOFF_SDC=$(if $(filter func,$(3)),$(1)_func.sdc,$(DESIGN)_shift.sdc) $(7) \
	$(TIMER) scripts/readback_timing.tcl > $(READBACK_DIR)/$(1)/$(5).log 2>&1 \
	|| echo $(1)/$(5) >> $(READBACK_DIR)/failed.txt

# $(call readback_slack,GRADE,CONSTRAINTS,MODE,CORNER)
# The block's own constraints are timed with the copies of the kit's
# libraries that read the clock gates as sign-off does, and the hand-off
# files, the flat side of the models and the models with the kit's
# libraries as they stand, as an integrator reads them.
readback_slack = $(call readback_timer,$(1),slack,$(3),$(4),slack_$(3)_$(2)_$(4), \
	$(if $(filter own,$(2)),$(OWN_LIBRARIES_$(4)),$(VIEW_LIBRARIES_$(4))), \
	PTC_READBACK_SDC=$(2) PTC_READBACK_OWN_SDC=$(CONSTRAINTS_DIR)/$(3).sdc)

# $(call readback_model,GRADE,MODE,CORNER)
readback_model = $(call readback_timer,$(1),flat,$(2),$(3),flat_$(2)_$(3),$(VIEW_LIBRARIES_$(3))); \
	$(call readback_timer,$(1),model,$(2),$(3),model_$(2)_$(3),$(VIEW_LIBRARIES_$(3)), \
		PTC_READBACK_TOLERANCE=$(READBACK_TOLERANCE) PTC_READBACK_PESSIMISM=$(call readback_pessimism,$(1)))

# make readback reads the views of the base build.
readback: readback-views

readback-views: $(if $(filter $(VIEWS_DIR),$(READBACK_VIEWS)),views) $(OPEN_GATE_LIBRARIES)
	$(if $(filter-out $(GRADES),$(READBACK_GRADES)),$(error READBACK_GRADES must name grades of $(GRADES)))
	rm -rf $(READBACK_DIR)
	mkdir -p $(addprefix $(READBACK_DIR)/,$(READBACK_GRADES))
	PTC_READBACK_VIEWS=$(READBACK_VIEWS) $(call run_router,scripts/readback_lef.tcl,$(READBACK_DIR)/lef.log) \
		|| echo lef >> $(READBACK_DIR)/failed.txt
	( $(foreach grade,$(READBACK_GRADES),$(foreach constraints,own handoff,$(foreach mode,$(VIEW_MODES), \
		$(foreach corner,$(VIEW_CORNERS),echo '$(call readback_slack,$(grade),$(constraints),$(mode),$(corner))';)))) ) \
		> $(READBACK_DIR)/slack_sessions.sh
	xargs -d '\n' -P $(TIMER_JOBS) -I SESSION sh -c SESSION < $(READBACK_DIR)/slack_sessions.sh
	$(foreach grade,$(READBACK_GRADES),echo "$(grade) at $(GRADE_PERIOD_$(grade)) ps:"; \
		PTC_READBACK_STEP=compare PTC_READBACK_MODES="$(VIEW_MODES)" PTC_READBACK_CORNERS="$(VIEW_CORNERS)" \
		$(call readback_grade,$(grade)) tclsh scripts/readback_timing.tcl || echo $(grade)/slack >> $(READBACK_DIR)/failed.txt; )
	( $(foreach grade,$(READBACK_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
		echo '$(call readback_model,$(grade),$(mode),$(corner))';))) ) > $(READBACK_DIR)/model_sessions.sh
	xargs -d '\n' -P $(TIMER_JOBS) -I SESSION sh -c SESSION < $(READBACK_DIR)/model_sessions.sh
	$(foreach grade,$(READBACK_GRADES), \
		echo "$(grade) at $(GRADE_PERIOD_$(grade)) ps: pessimism bound $(call readback_pessimism,$(grade)) ps"; \
		$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
			tail -3 $(READBACK_DIR)/$(grade)/model_$(mode)_$(corner).log || true; )))
	if [ -s $(READBACK_DIR)/failed.txt ]; then \
		echo "failed read-back: $$(sort $(READBACK_DIR)/failed.txt | tr '\n' ' ')" >&2; exit 1; fi
	echo "read-back passed at $(READBACK_GRADES)"

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Stage whose layout the checks, the equivalence check and the early
# sign-off read (synth for the synthesized netlist)
CHECK_STAGE ?= place

# Floorplan, scan and spare-cell targets that every landing is held to
CI_CHECKS := utilization outline pins keepouts macros layers chains spares

# Checks that run at each grade with its period, the spare distance and the
# stage balance bound being shares of it
GRADE_CHECKS := spares stages sram_clocks

# $(call grade_checks,STAGE,CHECKS,LOG_PREFIX) adds CHECK(GRADE) to the
# shell's list of failed checks for each one that fails.
grade_checks = $(foreach grade,$(GRADES),for check in $(2); do \
	PTC_CHECK_STAGE=$(1) PTC_CLK_PERIOD=$(call grade_period,$(grade)) \
		$(call run_router,scripts/check_$$check.tcl,$(BUILD)/checks/$(3)$${check}_$(grade).log) \
		|| failed="$$failed $$check($(grade))"; \
	done; )

ci-flow: $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
	mkdir -p $(BUILD)/checks
	failed=""; \
	for check in $(filter-out $(GRADE_CHECKS),$(CI_CHECKS)); do \
		PTC_CHECK_STAGE=$(CHECK_STAGE) \
			$(call run_router,scripts/check_$$check.tcl,$(BUILD)/checks/$$check.log) \
			|| failed="$$failed $$check"; \
	done; \
	$(call grade_checks,$(CHECK_STAGE),$(filter $(GRADE_CHECKS),$(CI_CHECKS))) \
	if [ -n "$$failed" ]; then echo "failed checks:$$failed" >&2; exit 1; fi

# The layout scripts write each stage's DEF and netlist beside its database.
$(BUILD)/%/$(DESIGN).def $(BUILD)/%/$(DESIGN).v: $(BUILD)/%/$(DESIGN).odb ;

equivalence: $(BUILD)/synth/$(DESIGN).v $(BUILD)/$(CHECK_STAGE)/$(DESIGN).v
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	$(call make_reference,$(BUILD)/equivalence/in/ref.v,$(RTL_FILES))
	$(call prepare_equiv_netlist,$(BUILD)/$(CHECK_STAGE)/$(DESIGN).v,$(BUILD)/equivalence/in/net.v)
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	$(call make_equiv_job,tools/equivalence.yaml,$(BUILD)/equivalence/job.yaml)
	$(call check_equiv,$(BUILD)/equivalence)

# A layout is judged from its DEF, the synthesized netlist as it stands.
EARLY_INPUT := $(BUILD)/$(CHECK_STAGE)/$(DESIGN).$(if $(filter synth,$(CHECK_STAGE)),v,def)

# Each grade's configuration judges it, each run in a folder of its own.
early: $(EARLY_INPUT)
	failed=""; \
	for grade in $(GRADES); do \
		signoff run signoff/$$grade.toml --early $(EARLY_INPUT) --out $(BUILD)/signoff-early-$$grade \
			|| failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "early sign-off fails at:$$failed" >&2; exit 1; fi

# Every landing runs the sign-off groups that need only the sources, the
# SRAM clock checkers on the top-level bench, the flow through placement
# with its checks, the equivalence check and the early sign-off of the
# placed layout at each grade.
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function
	$(MAKE) unit-sram-clock
	$(MAKE) unit-control unit-ring
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# Layout pictures drawn by OpenROAD itself, which reads the DEF: the placed
# cells for the run records, and the final layout with its routing and grid
picture: doc/images/placed.png doc/images/final.png

doc/images/placed.png: $(BUILD)/place/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PTC_PICTURE_STAGE=place PTC_PICTURE=$(BUILD)/place/$(DESIGN).png \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	convert $(BUILD)/place/$(DESIGN).png -resize 900x -colors 64 $@

doc/images/final.png: $(BUILD)/final/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PTC_PICTURE_STAGE=final PTC_PICTURE=$(BUILD)/final/$(DESIGN).png \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	convert $(BUILD)/final/$(DESIGN).png -resize 700x -colors 64 $@


# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

.PHONY: own-checks

SIGNOFF_CORES ?= 8

# Layout checks of the finished block, beyond the floorplan and scan ones.
# Those of GRADE_CHECKS run at each grade.
FINAL_CHECKS := $(CI_CHECKS) stages vt fanout sram_clocks

# The whole sign-off run of each grade, one after the other, and every own
# check run on the final layout, and the target fails at the end if any of
# them failed. The views are built before the runs, which hold the
# committed ones equal to them. Each run's figures are written to
# runs/signoff.csv under its configuration's name, which is committed after
# a run that moves them.
signoff:
	$(MAKE) eco
	$(MAKE) views
	status=0; \
	for grade in $(GRADES); do \
		signoff run signoff/$$grade.toml -j $(SIGNOFF_CORES) --record || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(BUILD)/checks
	failed=""; \
	for check in $(filter-out $(GRADE_CHECKS),$(FINAL_CHECKS)); do \
		PTC_CHECK_STAGE=final \
			$(call run_router,scripts/check_$$check.tcl,$(BUILD)/checks/final_$$check.log) \
			|| failed="$$failed $$check"; \
	done; \
	$(call grade_checks,final,$(filter $(GRADE_CHECKS),$(FINAL_CHECKS)),final_) \
	$(MAKE) SKEW_STAGE=final clock-skew || failed="$$failed clock-skew"; \
	$(MAKE) capture-check || failed="$$failed capture-check"; \
	$(MAKE) SCAN_STAGE=final scan-check || failed="$$failed scan-check"; \
	$(MAKE) XCHECK_NETLIST=$(BUILD)/final/$(DESIGN).v xcheck || failed="$$failed xcheck"; \
	$(MAKE) synth-equivalence || failed="$$failed synth-equivalence"; \
	$(MAKE) retimed-check || failed="$$failed retimed-check"; \
	if [ -n "$$failed" ]; then echo "failed checks:$$failed" >&2; exit 1; fi

# The register comparison's list of copied registers against the build's
# copy list and the copies in the final DEF, in both directions.
# RETIMED_CONFIG can name a damaged copy of the configuration, which must
# fail.
.PHONY: retimed-check
RETIMED_CONFIG ?= $(COMMON_CONFIG)
RETIMED_COPIES ?= $(if $(filter mend,$(FINISH_INPUT)),$(MEND_BASE),$(BUILD))/clone/clones.rst

retimed-check: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(BUILD)/checks
	python3 scripts/retimed_list.py check --config $(RETIMED_CONFIG) --copies $(RETIMED_COPIES) \
		--def $< | tee $(BUILD)/checks/retimed.log

# The synthesized netlist against the RTL. With the SRAM clocks gated,
# sign-off's register comparison of the final netlist with the RTL pairs
# none of the register copies, which signoff/ptc.toml lists under
# [[retimed]], so what the copied registers feed rests on its random runs.
# This proof and sign-off's own comparison of the final netlist with the
# synthesized one cover that part.
.PHONY: synth-equivalence

synth-equivalence:
	$(MAKE) CHECK_STAGE=synth equivalence

clean:
	rm -rf $(BUILD)

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

.PHONY: macro-paths

# Worst paths into the SRAM input pins at SS and FF, on the parasitics of
# the last whole sign-off run
MACRO_PARASITICS ?= build/signoff/$(DESIGN)/parasitics

macro-paths: $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(BUILD)/reports
	for corner in SS FF; do \
		PTC_MACRO_CORNER=$$corner PTC_MACRO_SPEF=$(MACRO_PARASITICS)/$$corner.spef \
			$(call run_router,scripts/macro_paths.tcl,$(BUILD)/reports/macro_paths_$$corner.log) || exit 1; \
	done

# --------------------------------------------------------------------------
# Census of the cells that the layout adds
# --------------------------------------------------------------------------

.PHONY: census census-timing

# Every cell of the final layout by the stage and step that added it, and
# each stage's hold slack and SRAM leads on its own wires against
# sign-off's extraction, whose folder CENSUS_PARASITICS names. The power
# of each class comes from CENSUS_POWER, a per-instance report on the
# workload, where it is given.
CENSUS_DIR        := $(BUILD)/census
CENSUS_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
CENSUS_POWER      ?= build/signoff/$(DESIGN)/power/instances.tsv
CENSUS_LEFS       := $(foreach vt,$(GDS_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Readings as name, stage and wires. Each hold repair stage is read at its
# end on its own wires, and the final layout on the placement and global
# routing estimates too, which gives each estimate's error on one netlist.
# The last is sign-off's, whose SPEF file follows the corner.
CENSUS_READINGS := \
	cts:cts:placement \
	grt:grt:global_routing \
	eco_start:balance:$(BUILD)/eco/leads.spef \
	eco_end:eco:$(BUILD)/eco/$(DESIGN).spef \
	final_placement:final:placement \
	final_groute:final:global_routing \
	signoff:final:$(CENSUS_PARASITICS)/CORNER.spef

census_reading_names = $(subst $(space),$(comma),$(strip $(foreach reading,$(CENSUS_READINGS), \
	$(word 1,$(subst :, ,$(reading)))=$(word 1,$(subst :, ,$(reading))))))

# $(call census_session,READING,MODE,CORNER)
census_session = PTC_CENSUS_STAGE=$(word 2,$(subst :, ,$(1))) \
	PTC_CENSUS_WIRES=$(subst CORNER,$(3),$(word 3,$(subst :, ,$(1)))) \
	PTC_CENSUS_MODE=$(2) PTC_CENSUS_CORNER=$(3) \
	PTC_CENSUS_OUT=$(CENSUS_DIR)/$(word 1,$(subst :, ,$(1)))_$(2)_$(3) \
	$(ROUTER) -exit -no_splash -threads 1 \
	-log $(CENSUS_DIR)/$(word 1,$(subst :, ,$(1)))_$(2)_$(3).log scripts/census_timing.tcl > /dev/null

# The sessions run eight at a time, one thread each.
CENSUS_JOBS := 8

census-timing: $(BUILD)/final/$(DESIGN).odb
	rm -rf $(CENSUS_DIR)
	mkdir -p $(CENSUS_DIR)
	( $(foreach reading,$(CENSUS_READINGS),$(foreach mode,func shift,$(foreach corner,SS FF, \
		echo '$(call census_session,$(reading),$(mode),$(corner))'; ))) ) > $(CENSUS_DIR)/sessions.sh
	if ! xargs -P $(CENSUS_JOBS) -I SESSION sh -c SESSION < $(CENSUS_DIR)/sessions.sh; then \
		echo "a census session failed: see $(CENSUS_DIR)" >&2; exit 1; fi

census: census-timing
	python3 scripts/census.py --build $(BUILD) $(addprefix --lef ,$(CENSUS_LEFS)) \
		$(if $(CENSUS_POWER),--power $(CENSUS_POWER)) --json $(CENSUS_DIR)/cells.json \
		| tee $(CENSUS_DIR)/cells.txt
	python3 scripts/census_report.py --dir $(CENSUS_DIR) --readings "$(census_reading_names)" \
		| tee $(CENSUS_DIR)/timing.txt

# --------------------------------------------------------------------------
# Stage timing
# --------------------------------------------------------------------------

.PHONY: stage-timing

# Setup and hold of every pipeline stage of the final layout on sign-off's
# extraction, in both modes at SS and FF, at each grade's period: the
# timing census of the specification. STAGE_PARASITICS names the folder of
# SS.spef and FF.spef.
STAGE_DIR        := $(BUILD)/stage_timing
STAGE_PARASITICS ?= build/signoff/$(DESIGN)/parasitics

# $(call stage_session,GRADE,MODE,CORNER)
stage_session = PTC_CLK_PERIOD=$(call grade_period,$(1)) PTC_STAGE_MODE=$(2) PTC_STAGE_CORNER=$(3) \
	PTC_STAGE_PARASITICS=$(STAGE_PARASITICS) PTC_STAGE_OUT=$(STAGE_DIR)/$(1)/$(2)_$(3) \
	$(ROUTER) -exit -no_splash -threads 1 -log $(STAGE_DIR)/$(1)/$(2)_$(3).log scripts/stage_timing.tcl > /dev/null

stage-timing: $(BUILD)/final/$(DESIGN).odb
	rm -rf $(STAGE_DIR)
	mkdir -p $(addprefix $(STAGE_DIR)/,$(GRADES))
	( $(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,SS FF, \
		echo '$(call stage_session,$(grade),$(mode),$(corner))'; ))) ) > $(STAGE_DIR)/sessions.sh
	if ! xargs -P 8 -I SESSION sh -c SESSION < $(STAGE_DIR)/sessions.sh; then \
		echo "a stage timing session failed: see $(STAGE_DIR)" >&2; exit 1; fi
	for grade in $(GRADES); do \
		python3 scripts/stage_report.py --dir $(STAGE_DIR)/$$grade > $(STAGE_DIR)/$$grade.txt || exit 1; \
	done

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

.PHONY: xcheck unit-sram-clock unit-control unit-ring

# The APB registers with their reset synchronizer, resets of every length
# included, and the camera-row ring alone
unit-control:
	BUILD=$(BUILD)/unit/control tests/unit/control/run.sh

unit-ring:
	tests/unit/ring/run.sh $(BUILD)/unit/ring

# Each SRAM's clock pulses at its access cycles and at no other, on every
# case of the top-level bench. SRAM_CLOCK_OPEN names a macro (ring_bank2_macro1,
# say) whose gate is held open, which must fail.
SRAM_CLOCK_OPEN ?=

unit-sram-clock:
	UNIT_SIM="$(UNIT_SIM)" tests/unit/sram_clock/run.sh $(if $(SRAM_CLOCK_OPEN),--open-gate $(SRAM_CLOCK_OPEN))

# Four-state reset check of the RTL, and also of a netlist given as
# XCHECK_NETLIST (build/ptc/place/ptc.v, say)
XCHECK_NETLIST ?=
XCHECK_RUN     := XCHECK_DIR=$(BUILD)/xcheck XCHECK_DESIGN=$(DESIGN_JSON) FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/reset_xcheck.sh

xcheck:
	$(XCHECK_RUN)
	$(if $(XCHECK_NETLIST),$(XCHECK_RUN) $(XCHECK_NETLIST))

.PHONY: capture-check

# Scan capture timing of the final layout, one corner a session.
# CAPTURE_PERIOD (ps) replaces the shift period, to show a failing run.
CAPTURE_PERIOD ?=

# $(call capture_run,CORNER)
capture_run = PTC_CAPTURE_CORNER=$(1) PTC_CAPTURE_PERIOD=$(CAPTURE_PERIOD) \
	PTC_CAPTURE_LIBRARIES="$(call kit_libraries,$(1),$(ALL_VT)) $(ADDITIONAL_LIBS)" \
	$(call run_router,scripts/check_capture.tcl,$(BUILD)/checks/capture_$(1).log)

capture-check: $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(BUILD)/checks
	status=0; \
	$(call capture_run,SS) || status=1; \
	$(call capture_run,FF) || status=1; \
	exit $$status

