# ============================================================================
# gating_checks.mk   Checks of the macro clock gates
# ============================================================================

# A run passes here only with BENCH PASS last, no BENCH FAIL, a simulator
# exit status of 0 and a checker summary ending in PASS, because the bench
# counts only its own fail() calls and not $error.

GATING_DIR        := $(BUILD)/gating
GATING_BAD_DIR    := $(GATING_DIR)/bad
MACRO_GATE_CHECK  := scripts/macro_gate_check.sv
PORT_BEATS_SV     := scripts/port_beats.sv
# Release 1.3's RTL, whose bench ran the merge nodes in two states because
# their end markers carried an unwritten payload
FROZEN_COMMIT     ?= 5c19f2d
FROZEN_OPTIONS    ?= $(call SIM_TWO_STATE,1,ixm_merge_node)
FROZEN_DIR        := $(GATING_DIR)/frozen
GATE_NETLIST      ?= $(SYNTH_NETLIST)
GATE_NETLIST_RUNS ?= 1 3
GATE_BAD_RUNS     ?= 1 3
GATE_FANIN        := 10
GATE_PINS         := 16

# The run-buffer bank gate opened for writes only, and the filter's write
# gate opened by the read enable. Each copy changes one line of one wrapper
# and lives in $(GATING_BAD_DIR)/NAME.
GATE_BAD_COPIES   := ram_write_only filter_write_by_read
gate_bad_file_ram_write_only      := ixm_sram_256x128.sv
gate_bad_sed_ram_write_only       := s/^\(    \.enable      (\)enable)/\1enable \& write)/
gate_bad_file_filter_write_by_read := ixm_sram_128x64.sv
gate_bad_sed_filter_write_by_read  := /u_write_gate/,/);/s/^\(    \.enable      (\)write_enable)/\1read_enable)/

# Copies of the checker itself, each of which must fail the workload run on
# the RTL at its end checks: one that expects 13 run-buffer macros, and one
# that never counts an access as checked
GATE_CHECKER_COPIES      := expect_13 no_access
gate_checker_sed_expect_13 := s/parameter int RAMS      = 12,/parameter int RAMS      = 13,/
gate_checker_why_expect_13 := macro_gate: found 12 fakeram_256x128
gate_checker_sed_no_access := s/if (enable_at_edge === 1.b1) begin/if (1 == 0) begin/
gate_checker_why_no_access := macro_gate: no macro access was checked

.PHONY: check-macro-gate check-macro-gate-netlist check-macro-gate-bad check-port-beats check-port-beats-bad \
        check-macro-gate-test check-macro-gate-test-netlist check-macro-gate-test-bad

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# $(call gate_runs_list,FILE,RUNS) writes the runs of design.json numbered in
# RUNS (all with RUNS empty), a line "N PLUSARGS" each
gate_runs_list = $(PYTHON) -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
  picked = [int(n) for n in sys.argv[1:]] or range(1, len(runs) + 1); \
  [print(n, runs[n - 1]) for n in picked]' $(2) > $(1)

# $(call gate_bad_rtl,NAME) writes the damaged copy of one wrapper and fails
# unless exactly one line changed
gate_bad_rtl = mkdir -p $(GATING_BAD_DIR)/$(1) \
  && sed '$(gate_bad_sed_$(1))' rtl/$(gate_bad_file_$(1)) > $(GATING_BAD_DIR)/$(1)/$(gate_bad_file_$(1)) \
  && test $$(diff rtl/$(gate_bad_file_$(1)) $(GATING_BAD_DIR)/$(1)/$(gate_bad_file_$(1)) | grep -c '^>') -eq 1 \
  && diff rtl/$(gate_bad_file_$(1)) $(GATING_BAD_DIR)/$(1)/$(gate_bad_file_$(1)) | sed -n 's/^> */  $(1): /p'

# The RTL file list with the copy in place of its wrapper
gate_bad_files = $(patsubst rtl/$(gate_bad_file_$(1)),$(GATING_BAD_DIR)/$(1)/$(gate_bad_file_$(1)),$(RTL))

# $(call gate_verdict,LOG) is true for a run that passed: exit status 0 in
# the shell variable status, BENCH PASS last and no BENCH FAIL
gate_verdict = [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(1) && tail -n 1 $(1) | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------------
# No access while a macro clock is gated
# ----------------------------------------------------------------------------

GATE_RTL_FILES     = $(RTL) $(SIM_MODELS) $(BENCH_FILES) $(MACRO_GATE_CHECK)
GATE_NETLIST_FILES = $(SIM_NETLIST_FLAGS) $(CELL_MODELS) $(SRAM_MODELS) rtl/ixm_pkg.sv $(GATE_NETLIST) \
                     $(BENCH_FILES) $(MACRO_GATE_CHECK)

# $(call macro_gate_runs,FOLDER,RUNS,FILES,SIMULATION,NAME) runs the bench
# with the checker, passes only when every run passes as above at F = 10,
# and sums the checked accesses of every clock pin, each of which must have
# some
define macro_gate_runs
	@rm -rf $(1) && mkdir -p $(1)
	@$(call gate_runs_list,$(1)/runs.txt,$(2))
	@failed=0; runs=0; begin=$$(date +%s); \
	while read -r number args; do \
	  runs=$$((runs + 1)); log=$(1)/run$$number.log; summary=$(1)/run$$number.summary; start=$$(date +%s); \
	  $(call $(4),$(BENCH_TOP),$(3),$$args +period_ns=$(CLOCK_PERIOD) +macro_gate_summary=$$summary,$$log) < /dev/null; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  checked=$$(sed -n 's/^total checked \([0-9]*\) .*/\1/p' $$summary 2> /dev/null); \
	  if $(call gate_verdict,$$log) && ! grep -q 'macro_gate: ' $$log \
	     && tail -n 1 $$summary 2> /dev/null | grep -qx 'macro_gate: PASS' \
	     && grep -q 'fan-in $(GATE_FANIN),' $$log; then \
	    echo "$(5): run $$number ($$args) passed, $$checked accesses checked, $$seconds s"; \
	  else \
	    echo "$(5): run $$number ($$args) FAILED, exit status $$status ($$log)"; \
	    grep -m 3 'macro_gate: ' $$log; tail -n 2 $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(1)/runs.txt; \
	$(PYTHON) scripts/macro_gate_sum.py --name $(5) --pins $(GATE_PINS) --every-pin $(1)/run*.summary \
	  || failed=$$((failed + 1)); \
	echo "$(5): $$runs runs, $$failed failed, $$(( $$(date +%s) - begin )) s"; \
	test $$runs -gt 0 && test $$failed -eq 0
endef

check-macro-gate:
	$(call macro_gate_runs,$(GATING_DIR)/macro_gate/rtl,,$(GATE_RTL_FILES),SIM_OWN_BENCH,check-macro-gate)

# Every flop and memory from a random two-state start, as sign-off's gate
# runs, because the merge nodes of a flat netlist cannot be named for two
# states alone (run 15)
check-macro-gate-netlist: $(CELL_MODELS)
	@test -f $(GATE_NETLIST) || { echo "check-macro-gate-netlist: no $(GATE_NETLIST)"; exit 1; }
	@grep -q 'u_clock_gate' $(GATE_NETLIST) \
	  || { echo "check-macro-gate-netlist: $(GATE_NETLIST) has no macro clock gate"; exit 1; }
	$(call macro_gate_runs,$(GATING_DIR)/macro_gate/netlist,$(GATE_NETLIST_RUNS),$(GATE_NETLIST_FILES),SIM_TWOSTATE,check-macro-gate-netlist)

# Each damaged copy must fail every run, and through the checker: the bench
# verdict a fail and the checker's line of a gated access in the log
check-macro-gate-bad:
	@$(foreach copy,$(GATE_BAD_COPIES),$(call gate_bad_rtl,$(copy)) \
	  || { echo "check-macro-gate-bad: the copy $(copy) did not apply"; exit 1; };) true
	@$(call gate_runs_list,$(GATING_BAD_DIR)/runs.txt,$(GATE_BAD_RUNS))
	@failed=0; \
	$(foreach copy,$(GATE_BAD_COPIES), \
	  folder=$(GATING_BAD_DIR)/$(copy)/macro_gate; rm -rf $$folder && mkdir -p $$folder; \
	  while read -r number args; do \
	    log=$$folder/run$$number.log; start=$$(date +%s); \
	    $(call SIM_OWN_BENCH,$(BENCH_TOP),$(call gate_bad_files,$(copy)) $(SIM_MODELS) $(BENCH_FILES) $(MACRO_GATE_CHECK), \
	      $$args +period_ns=$(CLOCK_PERIOD) +macro_gate_summary=$$folder/run$$number.summary,$$log) < /dev/null; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    if ! ( $(call gate_verdict,$$log) ) && grep -q 'BENCH FAIL' $$log \
	       && grep -q 'macro_gate: .* while its clock was gated' $$log; then \
	      echo "check-macro-gate-bad: $(copy), run $$number ($$args) failed as expected, $$seconds s:"; \
	      grep -m 1 '^ERROR clk cycle .*macro_gate: ' $$log | cut -c 1-230; \
	      grep -m 1 'BENCH FAIL' $$log; \
	    else \
	      echo "check-macro-gate-bad: $(copy), run $$number ($$args) was not caught ($$log)"; tail -n 3 $$log; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done < $(GATING_BAD_DIR)/runs.txt;) \
	test $$failed -eq 0
	@failed=0; \
	$(foreach copy,$(GATE_CHECKER_COPIES), \
	  folder=$(GATING_BAD_DIR)/checker_$(copy); rm -rf $$folder && mkdir -p $$folder; \
	  sed '$(gate_checker_sed_$(copy))' $(MACRO_GATE_CHECK) > $$folder/macro_gate_check.sv; \
	  if cmp -s $(MACRO_GATE_CHECK) $$folder/macro_gate_check.sv; then \
	    echo "check-macro-gate-bad: the checker copy $(copy) did not apply"; exit 1; \
	  fi; \
	  log=$$folder/run1.log; \
	  $(call SIM_OWN_BENCH,$(BENCH_TOP),$(RTL) $(SIM_MODELS) $(BENCH_FILES) $$folder/macro_gate_check.sv, \
	    +test=workload +period_ns=$(CLOCK_PERIOD) +macro_gate_summary=$$folder/run1.summary,$$log) < /dev/null; \
	  status=$$?; \
	  if ! ( $(call gate_verdict,$$log) ) && grep -q '$(gate_checker_why_$(copy))' $$log; then \
	    echo "check-macro-gate-bad: checker $(copy), run 1 (+test=workload) failed as expected:"; \
	    grep -m 1 '$(gate_checker_why_$(copy))' $$log | cut -c 1-200; \
	    echo "  verdict $$(grep -m 1 "^BENCH" $$log), then $$(grep -A 100 "^BENCH" $$log | grep -c "macro_gate: ") error line(s) of the checker after it"; \
	  else \
	    echo "check-macro-gate-bad: checker $(copy) was not caught ($$log)"; tail -n 3 $$log; \
	    failed=$$((failed + 1)); \
	  fi;) \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Port beats against the RTL before the change
# ----------------------------------------------------------------------------

PORT_BEATS_DIR := $(GATING_DIR)/beats

# The RTL of FROZEN_COMMIT, with its own design.json's file list written to
# $(FROZEN_DIR)/files.txt; fails when the commit cannot be read
define frozen_rtl
	@git rev-parse --verify --quiet '$(FROZEN_COMMIT)^{commit}' > /dev/null \
	  || { echo "$(1): commit $(FROZEN_COMMIT) cannot be read"; exit 1; }
	@rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)
	@git archive -o $(FROZEN_DIR)/rtl.tar $(FROZEN_COMMIT) rtl \
	  || { echo "$(1): no rtl folder in $(FROZEN_COMMIT)"; exit 1; }
	@tar -x -C $(FROZEN_DIR) -f $(FROZEN_DIR)/rtl.tar
	@git show '$(FROZEN_COMMIT):design.json' > $(FROZEN_DIR)/design.json \
	  || { echo "$(1): no design.json in $(FROZEN_COMMIT)"; exit 1; }
	@$(PYTHON) -c 'import json, os, sys; files = [os.path.join(sys.argv[1], f) for f in json.load(open(sys.argv[2]))["files"]]; \
	  missing = [f for f in files if not os.path.isfile(f)]; \
	  sys.exit("$(1): missing in the frozen RTL: " + " ".join(missing)) if missing or not files else print(" ".join(files))' \
	  $(FROZEN_DIR) $(FROZEN_DIR)/design.json > $(FROZEN_DIR)/files.txt
	@echo "$(1): RTL of $$(git rev-parse --short '$(FROZEN_COMMIT)^{commit}'), $$(wc -w < $(FROZEN_DIR)/files.txt) files, in $(FROZEN_DIR)"
endef

# $(call beat_runs,FOLDER,RTL FILES,NAME,SIDE[,OPTIONS]) records every run of
# the runs list $(PORT_BEATS_DIR)/runs.txt, with the bench's verdict of each
# run in FOLDER/verdicts.txt; one shell command list
beat_runs = rm -rf $(1) && mkdir -p $(1); begin=$$(date +%s); \
  while read -r number args; do \
    log=$(1)/run$$number.log; start=$$(date +%s); \
    $(call SIM_OWN_BENCH,$(BENCH_TOP),$(2) $(SIM_MODELS) $(BENCH_FILES) $(PORT_BEATS_SV), \
      $(5) $$args +period_ns=$(CLOCK_PERIOD) +port_beats=$(1)/run$$number.beats,$$log) < /dev/null; \
    status=$$?; \
    if $(call gate_verdict,$$log); then verdict=passed; else verdict=FAILED; fi; \
    echo "$$number $$verdict" >> $(1)/verdicts.txt; \
    echo "$(3): $(4), run $$number ($$args): bench $$verdict, \
      $$(grep -c '^\(row\|pri\|idx\|ahb\) ' $(1)/run$$number.beats 2> /dev/null) beats, $$(( $$(date +%s) - start )) s"; \
  done < $(PORT_BEATS_DIR)/runs.txt; \
  echo "$(3): $(4), $$(( $$(date +%s) - begin )) s"

check-port-beats:
	$(call frozen_rtl,check-port-beats)
	@mkdir -p $(PORT_BEATS_DIR) && $(call gate_runs_list,$(PORT_BEATS_DIR)/runs.txt,)
	@$(call beat_runs,$(PORT_BEATS_DIR)/current,$(RTL),check-port-beats,current RTL)
	@$(call beat_runs,$(PORT_BEATS_DIR)/frozen,$$(cat $(FROZEN_DIR)/files.txt),check-port-beats,RTL of $(FROZEN_COMMIT),$(FROZEN_OPTIONS))
	@status=0; \
	$(PYTHON) scripts/port_beats.py --name check-port-beats --runs $(PORT_BEATS_DIR)/runs.txt \
	  --expect-runs $$($(PYTHON) -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))') \
	  --current $(PORT_BEATS_DIR)/current --frozen $(PORT_BEATS_DIR)/frozen || status=1; \
	for side in current frozen; do \
	  if grep -q FAILED $(PORT_BEATS_DIR)/$$side/verdicts.txt; then \
	    echo "check-port-beats: the bench failed on the $$side side, runs $$(grep FAILED $(PORT_BEATS_DIR)/$$side/verdicts.txt | cut -d ' ' -f 1 | tr '\n' ' ')"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Each damaged copy must differ from the frozen RTL in some run
check-port-beats-bad:
	@$(foreach copy,$(GATE_BAD_COPIES),$(call gate_bad_rtl,$(copy)) \
	  || { echo "check-port-beats-bad: the copy $(copy) did not apply"; exit 1; };) true
	$(call frozen_rtl,check-port-beats-bad)
	@mkdir -p $(PORT_BEATS_DIR) && $(call gate_runs_list,$(PORT_BEATS_DIR)/runs.txt,)
	@$(call beat_runs,$(GATING_BAD_DIR)/frozen_beats,$$(cat $(FROZEN_DIR)/files.txt),check-port-beats-bad,RTL of $(FROZEN_COMMIT),$(FROZEN_OPTIONS))
	@$(foreach copy,$(GATE_BAD_COPIES),$(call beat_runs,$(GATING_BAD_DIR)/$(copy)/beats,$(call gate_bad_files,$(copy)),check-port-beats-bad,$(copy));) true
	@failed=0; \
	$(foreach copy,$(GATE_BAD_COPIES), \
	  $(PYTHON) scripts/port_beats.py --name "check-port-beats-bad: $(copy)" --runs $(PORT_BEATS_DIR)/runs.txt \
	    --current $(GATING_BAD_DIR)/$(copy)/beats --frozen $(GATING_BAD_DIR)/frozen_beats \
	    > $(GATING_BAD_DIR)/$(copy)/compare.txt; status=$$?; \
	  grep -E 'DIFFERS|runs the same' $(GATING_BAD_DIR)/$(copy)/compare.txt; \
	  grep -m 1 -A 3 'DIFFERS' $(GATING_BAD_DIR)/$(copy)/compare.txt | grep -E '^    [a-z]|current|frozen' | head -n 3; \
	  if [ $$status -ne 0 ] && grep -q DIFFERS $(GATING_BAD_DIR)/$(copy)/compare.txt; then \
	    echo "check-port-beats-bad: $(copy) failed as expected"; \
	  else \
	    echo "check-port-beats-bad: $(copy) was not caught"; failed=$$((failed + 1)); \
	  fi;) \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Macro clock gates in shift and reset
# ----------------------------------------------------------------------------

# The testbench runs five cases on an idle design and ends in its verdict.
# A run passes only with exit status 0, no failed assertion, every case
# passed and the verdict PASS last. A run over the time limit fails.
GATE_TEST_SV       := scripts/macro_gate_test.sv
GATE_TEST_TOP      := macro_gate_test_tb
GATE_TEST_DIR      := $(GATING_DIR)/macro_gate_test
GATE_TEST_BAD_DIR  := $(GATING_DIR)/macro_gate_test_bad
GATE_TEST_CASES    := 5
GATE_TEST_LIMIT_S  ?= 1200

GATE_TEST_RTL_FILES     = $(RTL) $(SIM_MODELS) $(GATE_TEST_SV)
GATE_TEST_NETLIST_FILES = $(SIM_NETLIST_FLAGS) $(CELL_MODELS) $(SRAM_MODELS) $(GATE_NETLIST) $(GATE_TEST_SV)

# Copies of the run-buffer wrapper, each with one line changed, and the
# testbench line that each must fail with: the gate's test enable tied low,
# its reset force-open tied low, and the gate tied open
GATE_TEST_COPIES := ram_no_test_enable ram_no_force_open ram_always_open
gate_test_file_ram_no_test_enable := ixm_sram_256x128.sv
gate_test_sed_ram_no_test_enable  := s/^\(    \.test_enable (\)test_enable)/\11'"'"'b0)/
gate_test_why_ram_no_test_enable  := macro_gate_test: shift: u_run_buffer\..* expected one at every edge
gate_test_file_ram_no_force_open  := ixm_sram_256x128.sv
gate_test_sed_ram_no_force_open   := s/^\(    \.force_open  (\)force_open)/\11'"'"'b0)/
gate_test_why_ram_no_force_open   := macro_gate_test: func_reset: u_run_buffer\..* expected one at every edge
gate_test_file_ram_always_open    := ixm_sram_256x128.sv
gate_test_sed_ram_always_open     := /u_clock_gate/,/);/s/^\(    \.enable      (\)enable)/\11'"'"'b1)/
gate_test_why_ram_always_open     := macro_gate_test: func_idle: u_run_buffer\..* expected none

# A copy of the testbench that expects 13 run-buffer macros
gate_test_checker_sed := s/^\(  localparam int  RAMS     = \)12;/\113;/
gate_test_checker_why := macro_gate_test: found 12 fakeram_256x128 clk, .* expected 13

# $(call gate_test_bad_rtl,NAME) writes the damaged copy of one wrapper and
# fails unless exactly one line changed
gate_test_bad_rtl = mkdir -p $(GATE_TEST_BAD_DIR)/$(1) \
  && sed '$(gate_test_sed_$(1))' rtl/$(gate_test_file_$(1)) > $(GATE_TEST_BAD_DIR)/$(1)/$(gate_test_file_$(1)) \
  && test $$(diff rtl/$(gate_test_file_$(1)) $(GATE_TEST_BAD_DIR)/$(1)/$(gate_test_file_$(1)) | grep -c '^>') -eq 1 \
  && diff rtl/$(gate_test_file_$(1)) $(GATE_TEST_BAD_DIR)/$(1)/$(gate_test_file_$(1)) | sed -n 's/^> */  $(1): /p'

# The RTL file list with the copy in place of its wrapper
gate_test_bad_files = $(patsubst rtl/$(gate_test_file_$(1)),$(GATE_TEST_BAD_DIR)/$(1)/$(gate_test_file_$(1)),$(RTL))

# $(call gate_test_run,LOG,FILES,SIMULATION) runs the testbench once and
# leaves its exit status in the shell variable status; one command list
gate_test_run = timeout $(GATE_TEST_LIMIT_S) $(call $(3),$(GATE_TEST_TOP),$(2),,$(1)) < /dev/null; status=$$?

# $(call gate_test_verdict,LOG) is true for a run that passed as above
gate_test_verdict = [ $$status -eq 0 ] && ! grep -q '$(SIM_ERROR_LINE)' $(1) \
  && [ $$(grep -c '^macro_gate_test: [a-z_]*, gates [a-z]*: .*, passed$$' $(1)) -eq $(GATE_TEST_CASES) ] \
  && tail -n 1 $(1) | grep -qx 'macro_gate_test: PASS'

# $(call macro_gate_test,FOLDER,FILES,SIMULATION,NAME) runs, prints the
# cases and the pin table, and fails unless the run passed
define macro_gate_test
	@rm -rf $(1) && mkdir -p $(1)
	@start=$$(date +%s); \
	$(call gate_test_run,$(1)/run.log,$(2),$(3)); \
	seconds=$$(( $$(date +%s) - start )); \
	grep '^macro_gate_test: ' $(1)/run.log | grep -v '^macro_gate_test: \(PASS\|FAIL\)' | sed 's/^macro_gate_test: /$(4): /'; \
	if $(call gate_test_verdict,$(1)/run.log); then \
	  echo "$(4): passed, $(GATE_TEST_CASES) cases, $$seconds s"; \
	else \
	  echo "$(4): FAILED, exit status $$status, $$seconds s ($(1)/run.log)"; \
	  grep -m 5 '$(SIM_ERROR_LINE)' $(1)/run.log | cut -c 1-230; tail -n 2 $(1)/run.log; exit 1; \
	fi
endef

check-macro-gate-test:
	$(call macro_gate_test,$(GATE_TEST_DIR)/rtl,$(GATE_TEST_RTL_FILES),SIM_FOURSTATE,check-macro-gate-test)

# Each netlist's run has a folder named for the netlist's own folder, such
# as netlist_synth or netlist_pnr
check-macro-gate-test-netlist: $(CELL_MODELS)
	@test -f $(GATE_NETLIST) || { echo "check-macro-gate-test-netlist: no $(GATE_NETLIST)"; exit 1; }
	@grep -q 'u_clock_gate' $(GATE_NETLIST) \
	  || { echo "check-macro-gate-test-netlist: $(GATE_NETLIST) has no macro clock gate"; exit 1; }
	$(call macro_gate_test,$(GATE_TEST_DIR)/netlist_$(notdir $(patsubst %/,%,$(dir $(GATE_NETLIST)))),$(GATE_TEST_NETLIST_FILES),SIM_FOURSTATE,check-macro-gate-test-netlist)

# Each damaged copy, and the testbench copy, must fail through the line of
# the testbench named for it, with the verdict FAIL last
check-macro-gate-test-bad:
	@$(foreach copy,$(GATE_TEST_COPIES),$(call gate_test_bad_rtl,$(copy)) \
	  || { echo "check-macro-gate-test-bad: the copy $(copy) did not apply"; exit 1; };) true
	@mkdir -p $(GATE_TEST_BAD_DIR)/checker
	@sed '$(gate_test_checker_sed)' $(GATE_TEST_SV) > $(GATE_TEST_BAD_DIR)/checker/macro_gate_test.sv
	@! cmp -s $(GATE_TEST_SV) $(GATE_TEST_BAD_DIR)/checker/macro_gate_test.sv \
	  || { echo "check-macro-gate-test-bad: the testbench copy did not apply"; exit 1; }
	@failed=0; \
	$(foreach copy,$(GATE_TEST_COPIES) checker, \
	  log=$(GATE_TEST_BAD_DIR)/$(copy)/run.log; start=$$(date +%s); \
	  $(call gate_test_run,$$log,$(if $(filter checker,$(copy)), \
	    $(RTL) $(SIM_MODELS) $(GATE_TEST_BAD_DIR)/checker/macro_gate_test.sv, \
	    $(call gate_test_bad_files,$(copy)) $(SIM_MODELS) $(GATE_TEST_SV)),SIM_FOURSTATE); \
	  seconds=$$(( $$(date +%s) - start )); \
	  why='$(if $(filter checker,$(copy)),$(gate_test_checker_why),$(gate_test_why_$(copy)))'; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && tail -n 1 $$log | grep -q '^macro_gate_test: FAIL' \
	     && grep -q "$$why" $$log; then \
	    echo "check-macro-gate-test-bad: $(copy) failed as expected, $$seconds s:"; \
	    grep -m 1 "$$why" $$log | sed 's/^.*\(macro_gate_test: \)/  \1/' | cut -c 1-200; \
	    grep '^macro_gate_test: [a-z_]*, gates .*FAILED$$' $$log | sed 's/^/  /'; \
	    echo "  $$(tail -n 1 $$log)"; \
	  else \
	    echo "check-macro-gate-test-bad: $(copy) was not caught, exit status $$status ($$log)"; tail -n 3 $$log; \
	    failed=$$((failed + 1)); \
	  fi;) \
	test $$failed -eq 0
