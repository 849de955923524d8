# ============================================================================
# tools.mk   Command lines of synthesis, layout, simulation, equivalence
# ============================================================================

THREADS       ?= 4
FLOW_HOME     ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
TOOL_VERSIONS := $(shell $(foreach command,$(TOOL_COMMANDS),$(command) --version 2>&1;))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT = tools/synth.tcl

SYNTH_ENV = SYNTH_TOP='$(TOP)' \
            SYNTH_RTL='$(RTL)' \
            SYNTH_SDC='$(FLOW_SDC)' \
            SYNTH_OUT='$(SYNTH_DIR)' \
            SYNTH_DEFINES='$(DEFINES)' \
            SYNTH_LIB_DIR='$(ASAP7_LIB_DIR)' \
            SYNTH_THREADS='$(THREADS)'

define synthesize
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-4]' $(SYNTH_DIR)/synth.log || true
	@! grep -h 'SDC-002' $(SYNTH_DIR)/synth.log || { echo "synthesis: a constraint line was not applied"; exit 1; }
	@cat $(SYNTH_DIR)/counts.txt
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# One stage script: $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
                  || { tail -n 30 $(2); exit 1; }

# Timer settings that the timing models and their check read after the design
TIMING_HOOK = tools/timing_hook.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# One run of the testbench in four states: $(call simulate,PLUSARGS,LOG)
simulate = poppy sim --top $(BENCH_TOP) $(foreach define,$(DEFINES),-D $(define)) \
           $(SIM_FILES) --seed 1 $(1) > $(2) 2>&1

# The start of the line that a failed assertion or $error prints, which the
# bench's own verdict does not count
SIM_ERROR_LINE := ^ERROR

# One four-state run of an own check: $(call SIM_FOURSTATE,TOP,FILES,PLUSARGS,LOG)
SIM_FOURSTATE = poppy sim --top $(1) --seed 1 --threads $(THREADS) \
                --timescale 1ns/1ps $(2) $(3) > $(4) 2>&1

# One four-state run of an own bench on the RTL, as in the bench:
# $(call SIM_OWN_BENCH,TOP,FILES,PLUSARGS,LOG)
SIM_OWN_BENCH = poppy sim --top $(1) --seed 1 --threads $(THREADS) --timescale 1ns/1ps \
                $(2) $(3) > $(4) 2>&1

# The same from a random two-state start of every flop and memory
SIM_TWOSTATE = poppy sim --top $(1) --seed 1 --threads $(THREADS) \
               --timescale 1ns/1ps --two-state=random:1 $(2) $(3) > $(4) 2>&1

# A macro defined for one compilation: $(call SIM_DEFINE,NAME)
SIM_DEFINE = -D $(1)

# A netlist with the kit's cell models runs without their timing checks and
# path delays, which the kit leaves at zero
SIM_NETLIST_FLAGS = -nospecify

# The named modules of a run in two states from a random start with the
# given seed, the rest in four: $(call SIM_TWO_STATE,SEED,MODULES)
SIM_TWO_STATE = --two-state=random:$(1) $(foreach module,$(2),--two-state-module $(module))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQ_WALL_S ?= 3600
EQ_LIBS    = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)) \
             $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
             $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with every input one folder below. The
# scan outputs exist only in the layout and come off both designs.
define equivalence
	rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(foreach define,$(DEFINES),-D $(define)) \
	  $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/strip_outputs.py --top $(TOP) --remove scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/st
	sed -e "s|@TOP@|$(TOP)|g" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
