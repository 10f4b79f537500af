# ==========================================================================
# Makefile   Build of the ptc block from RTL to placement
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
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(wildcard rtl/ptc_pkg.sv) $(filter-out rtl/ptc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FUNC_SDC := constraints/func.sdc

# Port budget procedures of the sign-off command, which the constraints source
SIGNOFF_SDC_DIR := /opt/signoff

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

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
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

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/scan/$(DESIGN).odb flow/settings.tcl flow/place.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	$(call run_router,flow/place.tcl,$(@D)/place.log)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Stage whose layout the checks, the equivalence check and the early
# sign-off read (synth for the synthesized netlist)
CHECK_STAGE ?= place

# Floorplan and scan targets that every landing is held to
CI_CHECKS := utilization outline pins keepouts macros layers

ci-flow: $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
	mkdir -p $(BUILD)/checks
	failed=""; \
	for check in $(CI_CHECKS); do \
		PTC_CHECK_STAGE=$(CHECK_STAGE) \
			$(call run_router,scripts/check_$$check.tcl,$(BUILD)/checks/$$check.log) \
			|| failed="$$failed $$check"; \
	done; \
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

early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT) --out $(BUILD)/signoff-early

# Every landing runs the sign-off groups that need only the sources, the
# flow through placement with its checks, the equivalence check and the
# early sign-off of the placed layout.
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(BUILD)/signoff-function
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early

# --------------------------------------------------------------------------
# Later stages
# --------------------------------------------------------------------------

# Layout picture of the placed block for the README, drawn by OpenROAD
# itself, which reads the DEF
picture: $(BUILD)/place/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PTC_PICTURE=$(BUILD)/place/$(DESIGN).png \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	convert $(BUILD)/place/$(DESIGN).png -resize 900x -colors 64 doc/images/placed.png

cts route finish views gds signoff:
	@echo "make $@: this stage is not in the flow yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD)
