# ============================================================================
# review_checks.mk   Reset tests of the port reset copies
# ============================================================================

REVIEW_DIR     := $(BUILD)/checks/review
REVIEW_BAD_DIR := $(BUILD)/checks/bad/review
PORT_BENCH     := scripts/port_reset_check.sv scripts/port_reset_tb.sv
RTL_MODELS     := $(wildcard tb/models/*.sv)

.PHONY: review-ports review-ports-bad review-descriptor review-descriptor-bad \
        review-capture review-capture-routed review-capture-random review-capture-bad review-ready-proof \
        check-tree-known check-tree-known-bad review-ready-proof-bad \
        docs-check docs-check-bad

# ----------------------------------------------------------------------------
# Port bench on the RTL
# ----------------------------------------------------------------------------

# $(call port_bench,RTL FILES,PLUSARGS,LOG) shows the summary and leaves the
# outcome in the shell variable status, 0 only for a last line of PASS
port_bench = $(call SIM_OWN_BENCH,port_reset_tb,$(1) $(RTL_MODELS) $(PORT_BENCH),$(2),$(3)); \
  status=$$?; grep -E 'reset [0-9]+:|case [0-9]+:|port_reset|late copies|held descriptors|ERROR' $(3) | tail -n 30; \
  test $$status -eq 0 && tail -n 1 $(3) | grep -qx 'port_reset: PASS'; status=$$?

# $(call damaged_rtl,FILE,SED EXPRESSION,FOLDER) writes a copy of an RTL file
# with one change and fails when the change did not apply
damaged_rtl = mkdir -p $(3) && sed '$(2)' rtl/$(1) > $(3)/$(1) && ! cmp -s rtl/$(1) $(3)/$(1)

PORT_RUN := +test=late +resets=12

# Traffic through clk resets, each copy held clear for a random number of
# edges after the release, and every fourth release early
review-ports:
	@mkdir -p $(REVIEW_DIR)
	@$(call port_bench,$(RTL),$(PORT_RUN),$(REVIEW_DIR)/ports.log); exit $$status

# Copies of the last pass-through stage and of the index output whose ready
# no longer waits for the port's copy. Each must fail on a violation.
PASS_BAD_RTL  := $(patsubst rtl/ixm_pass_through.sv,$(REVIEW_BAD_DIR)/pass_through/ixm_pass_through.sv,$(RTL))
INDEX_BAD_RTL := $(patsubst rtl/ixm_index_out.sv,$(REVIEW_BAD_DIR)/index_out/ixm_index_out.sv,$(RTL))

# $(call ports_bad,COPY,RTL FILES)
ports_bad = $(call port_bench,$(2),$(PORT_RUN),$(REVIEW_BAD_DIR)/$(1)/ports.log); \
  if [ $$status -ne 0 ] && grep -q 'port_reset_check: the .* gave a beat while' $(REVIEW_BAD_DIR)/$(1)/ports.log; then \
    echo "review-ports-bad: $(1) failed as expected"; \
  else \
    echo "review-ports-bad: $(1) was not caught"; exit 1; \
  fi

review-ports-bad:
	@$(call damaged_rtl,ixm_pass_through.sv,s/chain_ready\[STAGES\] = out_ready & !port_rst;/chain_ready[STAGES] = out_ready;/,$(REVIEW_BAD_DIR)/pass_through)
	@$(call damaged_rtl,ixm_index_out.sv,s/port_ready = idx_ready & !port_rst;/port_ready = idx_ready;/,$(REVIEW_BAD_DIR)/index_out)
	@$(call ports_bad,pass_through,$(PASS_BAD_RTL))
	@$(call ports_bad,index_out,$(INDEX_BAD_RTL))

# A descriptor beat held against idx_ready low, rst_n lowered in the next cycle
DESCRIPTOR_RUN := +test=descriptor +resets=8

review-descriptor:
	@mkdir -p $(REVIEW_DIR)
	@$(call port_bench,$(RTL),$(DESCRIPTOR_RUN),$(REVIEW_DIR)/descriptor.log); exit $$status

# A copy of the index output whose idx_valid is not gated by the port's copy
review-descriptor-bad:
	@$(call damaged_rtl,ixm_index_out.sv,s/assign idx_valid = main_valid & !port_rst;/assign idx_valid = main_valid;/,$(REVIEW_BAD_DIR)/idx_valid)
	@$(call port_bench,$(patsubst rtl/ixm_index_out.sv,$(REVIEW_BAD_DIR)/idx_valid/ixm_index_out.sv,$(RTL)), \
	  $(DESCRIPTOR_RUN),$(REVIEW_BAD_DIR)/idx_valid/descriptor.log); \
	  test $$status -ne 0 && grep -q 'idx_valid is 1 .* after the fall of rst_n' $(REVIEW_BAD_DIR)/idx_valid/descriptor.log

# ----------------------------------------------------------------------------
# Capture mode on the synthesized netlist
# ----------------------------------------------------------------------------

CAPTURE_NETLIST ?= $(SYNTH_NETLIST)
CAPTURE_RUN     := +test=capture +resets=3

# $(call capture_bench,NETLIST,LOG[,SIMULATION]) runs in four states unless
# another simulation macro is given
capture_bench = $(call $(or $(3),SIM_FOURSTATE),port_reset_tb, \
  $(call SIM_DEFINE,NETLIST) $(SIM_NETLIST_FLAGS) $(CELL_MODELS) $(SRAM_MODELS) $(1) scripts/port_reset_tb.sv, \
  $(CAPTURE_RUN),$(2)); status=$$?; grep -E 'pulse|capture:|port_reset|ERROR' $(2) | head -n 30; \
  test $$status -eq 0 && tail -n 1 $(2) | grep -qx 'port_reset: PASS'; status=$$?

review-capture: $(CELL_MODELS)
	@mkdir -p $(REVIEW_DIR)
	@test -f $(CAPTURE_NETLIST) || { echo "review-capture: no $(CAPTURE_NETLIST)"; exit 1; }
	@$(call capture_bench,$(CAPTURE_NETLIST),$(REVIEW_DIR)/capture.log); exit $$status

# The same run on the routed netlist of the outline
review-capture-routed: $(CELL_MODELS)
	@mkdir -p $(REVIEW_DIR)
	@test -f $(FINAL_NETLIST) || { echo "review-capture-routed: no $(FINAL_NETLIST)"; exit 1; }
	@$(call capture_bench,$(FINAL_NETLIST),$(REVIEW_DIR)/capture_routed$(OUTLINE_SUFFIX).log); exit $$status

# The same run from a random two-state start of every flop and memory
review-capture-random: $(CELL_MODELS)
	@mkdir -p $(REVIEW_DIR)
	@test -f $(CAPTURE_NETLIST) || { echo "review-capture-random: no $(CAPTURE_NETLIST)"; exit 1; }
	@$(call capture_bench,$(CAPTURE_NETLIST),$(REVIEW_DIR)/capture_random.log,SIM_TWOSTATE); exit $$status

# A copy of the netlist whose row_ready gate reads 0 for the row copy's reset,
# in four states and in two
review-capture-bad: $(CELL_MODELS)
	@mkdir -p $(REVIEW_BAD_DIR)/capture
	@test -f $(CAPTURE_NETLIST) || { echo "review-capture-bad: no $(CAPTURE_NETLIST)"; exit 1; }
	net=$$(awk '/u_reset_sync_row\.u_select / { cell = 1 } cell && /\.Y\(/ { sub(/.*\.Y\(/, ""); sub(/\).*/, ""); print; exit }' \
	  $(CAPTURE_NETLIST)); test -n "$$net"; \
	awk -v net="$$net" '/\.Y\(row_ready\)/ { cell = 1 } \
	  cell && index($$0, "(" net ")") { sub("\\(" net "\\)", "(1'"'"'b0)"); cell = 0 } /\);/ { cell = 0 } { print }' \
	  $(CAPTURE_NETLIST) > $(REVIEW_BAD_DIR)/capture/$(TOP).v
	! cmp -s $(CAPTURE_NETLIST) $(REVIEW_BAD_DIR)/capture/$(TOP).v
	@$(call capture_bench,$(REVIEW_BAD_DIR)/capture/$(TOP).v,$(REVIEW_BAD_DIR)/capture/capture.log); \
	  test $$status -ne 0 && grep -Eq 'pulse [0-9]+: rst_n low, row_ready [1x]' $(REVIEW_BAD_DIR)/capture/capture.log
	@$(call capture_bench,$(REVIEW_BAD_DIR)/capture/$(TOP).v,$(REVIEW_BAD_DIR)/capture/capture_random.log,SIM_TWOSTATE); \
	  test $$status -ne 0 && grep -Eq 'pulse [0-9]+: rst_n low, row_ready 1' $(REVIEW_BAD_DIR)/capture/capture_random.log

# ----------------------------------------------------------------------------
# ready_register proof
# ----------------------------------------------------------------------------

READY_DIR     := $(REVIEW_DIR)/ready
READY_BAD_DIR := $(REVIEW_BAD_DIR)/ready

# Passes only on a proof by induction and every cover reached. A failed or
# undecided proof, a time-out or a missing tool gives a status other than 0.
review-ready-proof:
	@mkdir -p $(READY_DIR)
	@$(call node_proof,scripts/ready_register.sby,$(READY_DIR)/ready_register,proof cover); \
	  test $$status -eq 0 && test -f $(READY_DIR)/ready_register_proof/PASS \
	    && test -f $(READY_DIR)/ready_register_cover/PASS \
	    && grep -q 'successful proof by k-induction' $(READY_DIR)/ready_register_proof/logfile.txt

# A copy of the row input whose ready_register takes 1 for head_take. Only a
# failed proof (status 2) passes.
review-ready-proof-bad:
	@$(call damaged_rtl,ixm_row_input.sv,s/(spare_valid ? head_take : !spare_load)/(spare_valid ? 1'"'"'b1 : !spare_load)/,$(READY_BAD_DIR))
	sed 's|^rtl/ixm_row_input.sv$$|$(READY_BAD_DIR)/ixm_row_input.sv|' scripts/ready_register.sby \
	  > $(READY_BAD_DIR)/ready_register.sby
	! cmp -s scripts/ready_register.sby $(READY_BAD_DIR)/ready_register.sby
	@$(call node_proof,$(READY_BAD_DIR)/ready_register.sby,$(READY_BAD_DIR)/ready_register,proof); \
	  test $$status -eq 2 && test -f $(READY_BAD_DIR)/ready_register_proof/FAIL

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

DOCS := $(sort $(wildcard doc/*.rst runs/*.rst tests/cases/README.rst)) README.rst tools/README.rst

docs-check:
	@$(PYTHON) scripts/docs_check.py $(DOCS)

# The specification with the magnitude of d written between vertical bars,
# an undefined substitution
docs-check-bad:
	@mkdir -p $(REVIEW_BAD_DIR)/docs
	sed 's/^``rst_n`` resets the ``clk`` domain\. /``rst_n`` resets the ``clk`` domain, and |d| stays below one period. /' \
	  doc/specification.rst > $(REVIEW_BAD_DIR)/docs/specification.rst
	! cmp -s doc/specification.rst $(REVIEW_BAD_DIR)/docs/specification.rst
	@! $(PYTHON) scripts/docs_check.py $(REVIEW_BAD_DIR)/docs/specification.rst

# ----------------------------------------------------------------------------
# Known control of the merge tree
# ----------------------------------------------------------------------------

KNOWN_DIR   := $(BUILD)/checks/known
KNOWN_CHECK := scripts/tree_known.sv
KNOWN_BAD   := +test=short_runs +seed=7 +lag_pct=250

# $(call known_run,RTL FILES,PLUSARGS,LOG) leaves status 0 only for a passing
# bench with no unknown reported and some edges watched
known_run = $(call SIM_OWN_BENCH,$(BENCH_TOP),$(1) $(SIM_MODELS) $(BENCH_FILES) $(KNOWN_CHECK), \
    $(2) +period_ns=$(CLOCK_PERIOD),$(3)) < /dev/null; \
  status=$$?; test $$status -eq 0 && grep -qx 'BENCH PASS' $(3) \
    && ! grep -q '^KNOWN \(leaf\|node\|buffer\) ' $(3) && grep -q '^KNOWN done: [1-9]' $(3); status=$$?

# Every bench run in four states with the monitors bound in
check-tree-known:
	@rm -rf $(KNOWN_DIR)/runs && mkdir -p $(KNOWN_DIR)/runs
	@$(PYTHON) -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(KNOWN_DIR)/runs/runs.txt
	@failed=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(KNOWN_DIR)/runs/run$$run.log; \
	  $(call known_run,$(RTL),$$args,$$log); \
	  unknown=$$(grep -c '^KNOWN \(leaf\|node\|buffer\) ' $$log); \
	  edges=$$(grep -o 'KNOWN done: [0-9]* edges' $$log | head -n 1 | cut -d ' ' -f 3); \
	  echo "check-tree-known: run $$run ($$args): $$unknown unknown, $$edges edges, $$(test $$status -eq 0 && echo passed || echo FAILED)"; \
	  test $$status -eq 0 || failed=$$((failed + 1)); \
	done < $(KNOWN_DIR)/runs/runs.txt; \
	test $$run -gt 0 && test $$failed -eq 0

# The short runs on release 1.3's RTL, whose end markers carried an
# unwritten payload, must show unknown control in the tree
check-tree-known-bad:
	$(call frozen_rtl,check-tree-known-bad)
	@rm -rf $(KNOWN_DIR)/bad && mkdir -p $(KNOWN_DIR)/bad
	@$(call known_run,$$(cat $(FROZEN_DIR)/files.txt),$(KNOWN_BAD),$(KNOWN_DIR)/bad/short_runs.log); \
	  grep -m 3 '^KNOWN \(leaf\|node\) ' $(KNOWN_DIR)/bad/short_runs.log; \
	  test $$status -ne 0 && grep -q '^KNOWN \(leaf\|node\) ' $(KNOWN_DIR)/bad/short_runs.log \
	  && echo "check-tree-known-bad: release 1.3's RTL shows unknown control, as expected"
