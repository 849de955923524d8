# ============================================================================
# Makefile   Catfish-IXM from RTL to sign-off
# ============================================================================

TOP     := catfish_ixm
PYTHON  ?= python3
THREADS ?= 4
BUILD   := build
STAMPS  := $(BUILD)/stamps

# The layout's outline, a file of flow/outlines: release 1.1's outline, full,
# by default, or compact. Each outline has its own layout, hand-off and check
# folders, and its own name in sign-off, which judges it with the same
# configuration through that configuration's variables.
OUTLINE ?= full
export OUTLINE
ifeq ($(OUTLINE),full)
OUTLINE_SUFFIX :=
else
OUTLINE_SUFFIX := -$(OUTLINE)
endif
PNR_DIR     ?= $(BUILD)/pnr$(OUTLINE_SUFFIX)
HANDOFF_DIR ?= $(BUILD)/handoff$(OUTLINE_SUFFIX)
CHECKS_DIR  := $(BUILD)/checks$(OUTLINE_SUFFIX)
SIGNOFF_VARS := $(if $(OUTLINE_SUFFIX),-D name=$(TOP)$(OUTLINE_SUFFIX) -D layout=$(PNR_DIR))

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
BENCH_DIR := $(BUILD)/bench
CHECK_DIR := $(BUILD)/check$(OUTLINE_SUFFIX)
EQ_DIR     = $(realpath $(BUILD))/eq

FLOW_SDC := constraints/$(TOP).sdc
CONFIG   := signoff/$(TOP).toml

# Trial builds only, such as DEFINES=IXM_MERGE_FANIN=12
DEFINES ?=

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: FORCE vectors bench bench-sizes bench-size bench-four-state-bad bench-cases-bad bench-error-bad synth equivalence early check-floorplan signoff ci ci-signoff ci-equivalence ci-compact \
        own-checks required-commands

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

design = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

RTL          := $(call design,d["files"])
BENCH_TOP    := $(call design,[d["bench"]["top"]])
BENCH_FILES  := $(call design,d["bench"]["files"])
BENCH_DATA   := $(call design,d["bench"]["data"])
CLOCK_PERIOD := $(call design,[str(d["clocks"][0]["period_ns"])])
SIM_MODELS   := $(wildcard tb/models/*.sv)
SIM_FILES     = $(RTL) $(SIM_MODELS) $(BENCH_FILES)

# ----------------------------------------------------------------------------
# Tools and layout stages
# ----------------------------------------------------------------------------

include tools/tools.mk
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif
include scripts/power.mk
include scripts/review_checks.mk
include scripts/mutant_checks.mk
include scripts/gating_checks.mk

PNR_DIR        ?= $(BUILD)/pnr
PLACED_DEF     ?= $(PNR_DIR)/$(TOP)_placed.def
PLACED_NETLIST ?= $(PNR_DIR)/$(TOP)_placed.v
FINAL_NETLIST  ?= $(PNR_DIR)/$(TOP).v
LAYOUT_VIEWER  ?= openroad -exit -no_init

# The project's own checks, beside sign-off
OWN_CHECKS := check-floorplan check-cells check-clock check-scan check-reset check-node reset-order \
              review-ports review-descriptor review-ready-proof docs-check review-capture review-capture-routed \
              review-capture-random check-tree-known \
              check-reset-order check-reset-ports-rtl check-reset-ports-early-rtl \
              check-macro-gate check-macro-gate-netlist check-macro-gate-test check-macro-gate-test-netlist \
              check-port-beats gate-report crossing-report

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

FORCE:

# A stamp holds the sha256 of a stage's inputs and settings and is rewritten
# only when that sum changes, so that a stage is redone when the content of an
# input changes and not when only its date does.
# The sum goes to a file of this shell's own, so that makes of two outlines
# side by side can share the stamps of synthesis and the bench.
define stamp
	@mkdir -p $(STAMPS)
	@next=$@.$$$$.next; { sha256sum $(1) /dev/null; echo '$(2)'; } | sha256sum > $$next; \
	  if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; fi
endef

# Vectors at both ends of the fan-in range and at the built one of the package
FANIN  := $(shell sed -n 's/^ *localparam int MERGE_FANIN = \([0-9]*\);/\1/p' rtl/ixm_pkg.sv)
FANINS := $(sort 8 16 $(FANIN))

$(STAMPS)/vectors.sha256: FORCE
	$(call stamp,$(wildcard model/*.py) rtl/ixm_pkg.sv,$(FANINS))

$(STAMPS)/bench.sha256: FORCE
	$(call stamp,$(SIM_FILES) $(shell find $(BENCH_DATA) -type f | sort) design.json tools/tools.mk,$(DEFINES) $(TOOL_VERSIONS))

$(STAMPS)/synth.sha256: FORCE
	$(call stamp,$(RTL) $(FLOW_SDC) constraints/common.sdc $(SYNTH_SCRIPT) tools/tools.mk /opt/signoff/sdc.tcl,$(DEFINES) $(TOOL_VERSIONS))

# ----------------------------------------------------------------------------
# Vectors and testbench
# ----------------------------------------------------------------------------

vectors: $(BUILD)/vectors.done

$(BUILD)/vectors.done: $(STAMPS)/vectors.sha256
	$(PYTHON) model/gen_cases.py --fanin $(FANINS) --out tests/cases
	$(PYTHON) model/gen_cases.py --fanin $(FANINS) --check
	@touch $@

# Runs of design.json's bench in the simulator, each passing only on a last
# line of BENCH PASS and with no failed assertion, as in sign-off: $(call run_bench,FOLDER,RUNS,PLUSARGS)
# takes the runs numbered in RUNS (from 1), or all with RUNS empty
define run_bench
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON) -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  picked = [int(n) for n in sys.argv[1:]] or range(1, len(runs) + 1); \
	  [print(runs[n - 1]) for n in picked]' $(2) > $(1)/runs.txt
	@failed=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(1)/run$$run.log; start=$$(date +%s); \
	  $(call simulate,$$args $(3) +period_ns=$(CLOCK_PERIOD),$$log); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if ! grep -q 'BENCH FAIL' $$log && ! grep -q '$(SIM_ERROR_LINE)' $$log && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "bench: $$args $(3) passed ($$seconds s)"; \
	  else \
	    echo "bench: $$args $(3) FAILED ($$log)"; tail -n 5 $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(1)/runs.txt; \
	test $$run -gt 0 && test $$failed -eq 0
endef

bench: $(BENCH_DIR)/bench.done

$(BENCH_DIR)/bench.done: $(STAMPS)/bench.sha256
	$(call run_bench,$(BENCH_DIR),,)
	@touch $@

# Short runs at both ends of the fan-in range: the workload (run length,
# filter size and lag limit of that F), the orders (tree depth, leaf
# refill and the ascending and burst checks), the closes (full close at
# 4F^2 and closes that join) and the resets
SIZE_RUNS := 1 3 8 10

bench-sizes:
	$(MAKE) --no-print-directory bench-size SIZE=8 DEFINES=IXM_MERGE_FANIN=8
	$(MAKE) --no-print-directory bench-size SIZE=16 DEFINES=IXM_MERGE_FANIN=16

bench-size:
	$(call run_bench,$(BUILD)/bench_f$(SIZE),$(SIZE_RUNS),)

# The workload run with a deliberate $error beside the bench, which must fail
# although the bench itself passes
BENCH_ERROR_DIR := $(BUILD)/bad/bench_error

bench-error-bad:
	@mkdir -p $(BENCH_ERROR_DIR)
	@printf '%s\n' 'module bench_error;' '  initial #100 $$error("deliberate failure");' 'endmodule' \
	  'bind catfish_ixm_tb bench_error u_bench_error ();' > $(BENCH_ERROR_DIR)/bench_error.sv
	@! $(MAKE) --no-print-directory bench-size SIZE=_error SIZE_RUNS=1 \
	  SIM_FILES="$(SIM_FILES) $(BENCH_ERROR_DIR)/bench_error.sv" \
	  && tail -n 1 $(BUILD)/bench_f_error/run1.log | grep -qx 'BENCH PASS' \
	  && echo "bench-error-bad: failed as expected, although its last line is BENCH PASS"

# Every run of the bench in four states on release 1.3's RTL, whose end
# markers carried an unwritten payload: it must fail at test=short_runs,
# test=close and test=config, as in run 15, and pass the other runs
bench-four-state-bad:
	$(call frozen_rtl,bench-four-state-bad)
	@! $(MAKE) --no-print-directory bench-size SIZE=_release13 SIZE_RUNS= \
	  SIM_FILES="$$(cat $(FROZEN_DIR)/files.txt) $(SIM_MODELS) $(BENCH_FILES)" > $(FROZEN_DIR)/bench.log 2>&1
	@grep -E '^bench: .* (passed|FAILED)' $(FROZEN_DIR)/bench.log
	@test $$(grep -c '^bench: .* FAILED' $(FROZEN_DIR)/bench.log) -eq 3 \
	  && test $$(grep -c '^bench: .* passed' $(FROZEN_DIR)/bench.log) -eq 9 \
	  && for test in short_runs close config; do \
	       grep -q "^bench: +test=$$test .* FAILED" $(FROZEN_DIR)/bench.log || exit 1; done \
	  && echo "bench-four-state-bad: release 1.3's RTL fails 3 of 12 runs in four states, as expected"

# The close run on copies of the joins case whose expected files each hold
# one changed outcome. Each copy must fail at the changed run.
BAD_CASES_DIR := $(BUILD)/bad/cases

bench-cases-bad:
	@rm -rf $(BAD_CASES_DIR) && mkdir -p $(BAD_CASES_DIR)
	$(PYTHON) model/bad_cases.py --fanin $(FANIN) --cases tests/cases --out $(BAD_CASES_DIR)
	@for copy in $$(cat $(BAD_CASES_DIR)/copies.txt); do \
	  log=$(BAD_CASES_DIR)/$$copy.log; \
	  $(call simulate,+test=close +seed=8 +cases=$(BAD_CASES_DIR)/$$copy +period_ns=$(CLOCK_PERIOD),$$log); \
	  if grep -q 'BENCH FAIL' $$log && grep -q "$$(cat $(BAD_CASES_DIR)/$$copy.expect)" $$log; then \
	    echo "bench-cases-bad: $$copy failed as expected"; grep -m 1 'ERROR' $$log; \
	  else \
	    echo "bench-cases-bad: $$copy was not caught ($$log)"; tail -n 5 $$log; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	$(synthesize)

# ----------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------------

# The placed netlist, which CI proves. On the routed netlist the search ends
# without an answer at its budget (run 16).
EQ_NETLIST ?= $(PLACED_NETLIST)

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(equivalence)

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

early: $(PLACED_DEF)
	signoff run $(CONFIG) $(SIGNOFF_VARS) --early $(PLACED_DEF) --out $(CHECK_DIR)/early -j $(THREADS)

check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

own-checks: $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Sign-off, from a clean checkout to GDS
# ----------------------------------------------------------------------------

# The sign-off goes first, so that its verdict stands even where a later
# step fails. Its rtl and equiv checks compare the routed netlist with the
# RTL and with the synthesized netlist, so the project's own equivalence
# step runs only on the placed netlist, in CI.
signoff: vectors bench synth final handoff
	signoff run $(CONFIG) $(SIGNOFF_VARS) -j $(THREADS)
	$(MAKE) own-checks model-check

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Commands that the build calls, beside make, Python and the system's own
REQUIRED_COMMANDS := $(TOOL_COMMANDS) openroad signoff sby yosys yosys-smtbmc yices-smt2

required-commands:
	@echo $(REQUIRED_COMMANDS)

CI_CHECKS := lock,design,bench,coverage,mutants

ci-signoff:
	signoff run $(CONFIG) --only $(CI_CHECKS) --out $(CHECK_DIR)/ci -j $(THREADS)

ci-equivalence:
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST)

# The compact outline of release 1.2, placed and checked in its own folder
ci-compact:
	$(MAKE) --no-print-directory place check-floorplan OUTLINE=compact

# Each step runs even when an earlier one failed, but for the steps that need
# the netlist or the placement, which are counted as failed without a run.
CI_STEPS := ci-signoff bench bench-sizes bench-four-state-bad check-tree-known check-node check-reset-order check-reset-ports-rtl \
            check-reset-ports-early-rtl review-ports review-descriptor review-ready-proof docs-check \
            check-macro-gate check-macro-gate-test synth review-capture place ci-equivalence early check-floorplan ci-compact

ci:
	@passed=0; failed=0; blocked=""; \
	for step in $(CI_STEPS); do \
	  if [ -n "$$blocked" ] && [ "$$step" != ci-signoff ]; then \
	    echo "ci: $$step FAILED (not run, $$blocked failed)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAILED"; failed=$$((failed + 1)); \
	    case $$step in synth|place) blocked=$$step ;; esac; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
