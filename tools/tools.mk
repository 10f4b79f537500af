# ==========================================================================
# tools.mk   Invocations of synthesis, the router and the checkers
# ==========================================================================

# --------------------------------------------------------------------------
# Programs
# --------------------------------------------------------------------------

SYNTH_TOOL     := gatesyn
ROUTER         := laypnr
EQUIV_TOOL     := eqcheck

SYNTH_THREADS  := 8
ROUTER_THREADS := 4
EQUIV_THREADS  := 4

# Budget of one equivalence run in seconds
EQUIV_WALL     := 3600

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# Synthesis lets an SDC file source only from folders that it is given, and
# the constraints source the sign-off command's port budget procedures.
SIGNOFF_SDC_DIR := /opt/signoff

# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
# The run record makes the exit code say whether the run came to its end.
synthesize = SYNTH_TOP=$(DESIGN) SYNTH_THREADS=$(SYNTH_THREADS) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3) \
	2>&1 | tee $(1)/synth.log

# --------------------------------------------------------------------------
# Router
# --------------------------------------------------------------------------

# $(call run_router,SCRIPT,LOG)
run_router = $(ROUTER) -exit -no_splash -threads $(ROUTER_THREADS) -log $(2) $(1)

# Router settings that the timing models are written with
VIEW_TIMING_HOOK := tools/views_timing.tcl

# Router command that evens out the routed clock tree
CLOCK_BALANCE_HOOK := tools/clock_balance.tcl

# --------------------------------------------------------------------------
# Four-state simulation
# --------------------------------------------------------------------------

# Kit cell models run without their timing blocks, from an unknown start.
FOUR_STATE_SIM := poppy sim --threads 4 --timescale 1ns/1ps -nospecify

# Unit benches that run the top-level bench with checkers of their own
UNIT_SIM := $(FOUR_STATE_SIM)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# $(call make_reference,OUT_FILE,RTL_FILES)
# The scan outputs are taken off the reference, since the netlist drives
# them from the stitched chains.
make_reference = $(SYNTH_TOOL) ref --top $(DESIGN) \
	$(foreach library,$(CHECK_LIB_FILES) $(ADDITIONAL_LIBS),--lib $(library)) \
	--remove-port scan_out --findings $(1).findings -o $(1) $(2)

# $(call prepare_equiv_netlist,NETLIST,OUT)
# The copy drops the scan outputs, as the reference does, and ties the scan
# inputs that are still open before the chains are stitched.
prepare_equiv_netlist = python3 tools/eqcheck_netlist.py --top $(DESIGN) --remove-output scan_out \
	--tie-scan-input 'SDF[HL]x\d+_ASAP7_75t_[A-Z]+' $(1) > $(2)

# $(call make_equiv_job,TEMPLATE,JOB)
make_equiv_job = sed -e 's|@TOP@|$(DESIGN)|g' \
	-e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(CHECK_LIB_FILES) $(ADDITIONAL_LIBS)))|' \
	-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' $(1) > $(2)

# $(call check_equiv,DIR)
# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
check_equiv = cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee equiv.log

empty :=
space := $(empty) $(empty)
comma := ,
