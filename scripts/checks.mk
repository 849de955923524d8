# ============================================================================
# checks.mk   Own checks of cells, clock, scan, reset and merge node
# ============================================================================

TOP           ?= catfish_ixm
BUILD         ?= build
THREADS       ?= 4
FLOW_HOME     ?= /opt/orfs/flow
PNR_DIR       ?= $(BUILD)/pnr
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
PLACED_DEF    ?= $(PNR_DIR)/$(TOP)_placed.def
FINAL_DEF     ?= $(PNR_DIR)/$(TOP).def
FINAL_NETLIST ?= $(PNR_DIR)/$(TOP).v
SRAM_MODELS   := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv

CHECKS_DIR    ?= $(BUILD)/checks
STA           ?= sta -no_init -exit
OPENROAD      ?= openroad -no_init -no_splash -exit

.PHONY: check-cells check-cells-bad check-clock check-clock-bad check-clock-spare-bad \
        check-scan check-scan-bad check-reset check-reset-rtl check-reset-netlist \
        check-reset-bad

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7_DIR)/lef/fakeram_256x128.lef \
               $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

# Slow corner, standard cells first because the first sets the time unit
CHECK_LIBS  := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                 $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
               $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
               $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The kit models only the RVT cells. The LVT and SLVT names are copies of
# them, without the shared primitives. Flop and latch outputs get 20 ps, so
# that a zero-delay clock tree cannot race the data that it shifts.
CELL_SOURCES := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
                $(ASAP7_DIR)/verilog/stdcell/empty.v
CELL_MODELS  := $(CHECKS_DIR)/models/asap7_cells.v

$(CELL_MODELS): $(CELL_SOURCES)
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for file in $(CELL_SOURCES); do \
	    if [ $$vt = R ]; then cat $$file; else sed '/^primitive/,/^endprimitive/d' $$file; fi \
	      | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	            -e 's/^\([[:space:]]*\)buf (\(QN\|Q\),/\1buf #0.02 (\2,/'; \
	  done; \
	done > $@.tmp
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The repair step names every cell that it adds for hold with this prefix,
# and the placement every spare cell with the layout settings' own
HOLD_PREFIX  ?= hold
SPARE_PREFIX  = $(shell echo 'source flow/settings.tcl; puts $$spare_prefix' | FLOW_HOME=$(FLOW_HOME) OUTLINE=$(OUTLINE) tclsh)
CELLS_DESIGN ?= $(firstword $(wildcard $(FINAL_DEF) $(PLACED_DEF)) $(SYNTH_NETLIST))

cells_env = CELLS_DESIGN='$(1)' CELLS_TOP='$(TOP)' CELLS_LEFS='$(CHECK_LEFS)' \
            HOLD_PREFIX='$(HOLD_PREFIX)' CELLS_SPARE_PREFIX='$(SPARE_PREFIX)'

# $(call run_logged,COMMAND,LOG) keeps the whole output and shows it without
# the notes that the LEF, DEF and Liberty readers give on the kit
run_logged = $(1) > $(2) 2>&1; status=$$?; grep -vE 'ORD-2011|STA-1212|^\[INFO ODB-' $(2); exit $$status

check-cells:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_logged,$(call cells_env,$(CELLS_DESIGN)) $(OPENROAD) scripts/check_cells.tcl, \
	  $(CHECKS_DIR)/check_cells.log)

# Every standard cell of a copy of the design turned to SLVT
check-cells-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' $(CELLS_DESIGN) \
	  > $(CHECKS_DIR)/bad/slvt_$(notdir $(CELLS_DESIGN))
	@! ( $(call run_logged,$(call cells_env,$(CHECKS_DIR)/bad/slvt_$(notdir $(CELLS_DESIGN))) \
	  $(OPENROAD) scripts/check_cells.tcl,$(CHECKS_DIR)/bad/check_cells.log) )

# ----------------------------------------------------------------------------
# Clock schedule
# ----------------------------------------------------------------------------

# The routed netlist with its SPEF once they exist, else the synthesized
# netlist with ideal wires. A placed design after the clock tree can be given
# as CLOCK_DEF, whose wires are then estimated.
CLOCK_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(SYNTH_NETLIST))
CLOCK_SPEF    ?= $(wildcard $(PNR_DIR)/$(TOP).spef)
CLOCK_DEF     ?=
CLOCK_DIR     := $(CHECKS_DIR)/clock
CONFIG        ?= signoff/$(TOP).toml
PYTHON        ?= python3
RUN           ?= unrecorded

# The main mode's constraint files, the first [[mode]] of the sign-off
# configuration
CLOCK_SDC ?= $(shell $(PYTHON) -c 'import tomllib; print(" ".join(tomllib.load(open("$(CONFIG)", "rb"))["mode"][0]["sdc"]))')

# The commit of the sources, marked when tracked files differ from it
CLOCK_COMMIT ?= $(shell git rev-parse --short HEAD 2> /dev/null)$(if $(shell git status --porcelain \
                  --untracked-files=no 2> /dev/null),-modified)

clock_env = CLOCK_NETLIST='$(CLOCK_NETLIST)' CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_DEF='$(CLOCK_DEF)' \
            CLOCK_SDC='$(CLOCK_SDC)' CLOCK_LIBS='$(CHECK_LIBS)' CLOCK_LEFS='$(CHECK_LEFS)' \
            CLOCK_TOP='$(TOP)' PLATFORM_DIR='$(ASAP7_DIR)' CLOCK_SETTINGS='flow/settings.tcl flow/outlines/$(OUTLINE).tcl' \
            CLOCK_RUN='$(RUN)' CLOCK_COMMIT='$(CLOCK_COMMIT)'

check-clock:
	@mkdir -p $(CLOCK_DIR)
	@$(call run_logged,$(clock_env) CLOCK_OUT=$(CLOCK_DIR) $(if $(CLOCK_DEF),$(OPENROAD),$(STA)) \
	  scripts/clock_schedule.tcl,$(CLOCK_DIR)/clock_schedule.log)

# The routed layout with the register block's hclk flops judged as spares,
# which the spare check must refuse for their clock
check-clock-spare-bad:
	@mkdir -p $(CHECKS_DIR)/bad/clock_spare
	sed 's/^set spare_prefix .*/set spare_prefix u_ahb_regs./' flow/settings.tcl > $(CHECKS_DIR)/bad/clock_spare/settings.tcl
	! cmp -s flow/settings.tcl $(CHECKS_DIR)/bad/clock_spare/settings.tcl
	@! ( $(call run_logged,$(clock_env) CLOCK_SETTINGS='$(CHECKS_DIR)/bad/clock_spare/settings.tcl flow/outlines/$(OUTLINE).tcl' \
	  CLOCK_OUT=$(CHECKS_DIR)/bad/clock_spare $(STA) scripts/clock_schedule.tcl,$(CHECKS_DIR)/bad/clock_spare/clock_schedule.log) ) \
	  > /dev/null
	@grep -E '^spare flops|clock_schedule:' $(CHECKS_DIR)/bad/clock_spare/clock_schedule.log
	@grep -q '^spare flops .* outside, such as u_ahb_regs.* (hclk,.*FAIL$$' $(CHECKS_DIR)/bad/clock_spare/clock_schedule.log

# The measured list with the first SRAM clock pin 120 ps late
check-clock-bad:
	@test -f $(CLOCK_DIR)/clock_latency.tsv || { echo "check-clock-bad: run check-clock first"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/bad/clock
	awk -F '\t' -v OFS='\t' 'NR > 1 && !done && $$4 ~ /_macro$$/ { $$6 += 120; done = 1 } { print }' \
	  $(CLOCK_DIR)/clock_latency.tsv > $(CHECKS_DIR)/bad/clock/skewed_latency.tsv
	@! ( $(call run_logged,CLOCK_LATENCY_LIST=$(CHECKS_DIR)/bad/clock/skewed_latency.tsv \
	  CLOCK_SETTINGS='flow/settings.tcl flow/outlines/$(OUTLINE).tcl' CLOCK_OUT=$(CHECKS_DIR)/bad/clock $(STA) scripts/clock_schedule.tcl, \
	  $(CHECKS_DIR)/bad/clock/clock_schedule.log) )

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chains are stitched after global placement, so the placed or final design
# holds them
SCAN_DESIGN ?= $(firstword $(wildcard $(FINAL_DEF)) $(PLACED_DEF))
SCAN_DIR    := $(CHECKS_DIR)/scan

scan_simulation = $(call SIM_FOURSTATE,scan_shift_tb, \
  $(SIM_NETLIST_FLAGS) $(CELL_MODELS) $(SRAM_MODELS) $(1) scripts/scan_shift.sv, \
  +chains=$(SCAN_DIR)/chains.hex,$(2))

check-scan: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@$(call run_logged,SCAN_DESIGN='$(SCAN_DESIGN)' SCAN_TOP='$(TOP)' SCAN_LEFS='$(CHECK_LEFS)' \
	  SCAN_LIBS='$(CHECK_LIBS)' SCAN_OUT=$(SCAN_DIR) $(OPENROAD) scripts/scan_shift.tcl, \
	  $(SCAN_DIR)/trace.log)
	@$(call scan_simulation,$(SCAN_DIR)/$(TOP).v,$(SCAN_DIR)/shift.log); status=$$?; \
	  grep -E '^chain|scan_shift:' $(SCAN_DIR)/shift.log; \
	  test $$status -eq 0 && tail -n 1 $(SCAN_DIR)/shift.log | grep -q 'scan_shift: PASS'

# A copy of the traced netlist with the scan enable of its 100th scan flop
# tied low, which breaks one chain
check-scan-bad: $(CELL_MODELS)
	@test -f $(SCAN_DIR)/chains.hex || { echo "check-scan-bad: run check-scan first"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/bad/scan
	awk '$$1 ~ /^SDFH/ { scan = 1 } \
	     scan && /\.SE\(/ && ++count == 100 { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") } \
	     /\);/ { scan = 0 } { print }' \
	  $(SCAN_DIR)/$(TOP).v > $(CHECKS_DIR)/bad/scan/$(TOP).v
	! cmp -s $(SCAN_DIR)/$(TOP).v $(CHECKS_DIR)/bad/scan/$(TOP).v
	@$(call scan_simulation,$(CHECKS_DIR)/bad/scan/$(TOP).v,$(CHECKS_DIR)/bad/scan/shift.log); status=$$?; \
	  grep -E 'FAIL|scan_shift:' $(CHECKS_DIR)/bad/scan/shift.log; test $$status -ne 0

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

RESET_DIR := $(CHECKS_DIR)/reset

# $(call reset_simulation,FILES,PLUSARGS,LOG)
reset_simulation = $(call SIM_FOURSTATE,reset_xcheck_tb, \
  $(CELL_MODELS) $(SRAM_MODELS) $(1) scripts/reset_xcheck.sv,$(2),$(3)); status=$$?; \
  grep -E ' held | ns  |samples|reset_xcheck:' $(3) || tail -n 20 $(3); \
  test $$status -eq 0 && tail -n 1 $(3) | grep -q 'reset_xcheck: PASS'

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: $(CELL_MODELS)
	@mkdir -p $(RESET_DIR)
	@$(call reset_simulation,$(RTL),,$(RESET_DIR)/rtl.log)

check-reset-netlist: $(CELL_MODELS)
	@mkdir -p $(RESET_DIR)
	@test -f $(SYNTH_NETLIST) || { echo "check-reset-netlist: no $(SYNTH_NETLIST)"; exit 1; }
	@$(call reset_simulation,$(SIM_NETLIST_FLAGS) $(SYNTH_NETLIST),,$(RESET_DIR)/netlist.log)

# The RTL with the reset synchronizer's flops stripped of their reset, so
# that the clk domain is never reset
check-reset-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/bad/reset
	sed -e 's/always_ff @(posedge clk or negedge rst_n_async)/always_ff @(posedge clk)/' \
	    -e "s/if (!rst_n_async) begin/if (1'b0) begin/" \
	    rtl/ixm_reset_sync.sv > $(CHECKS_DIR)/bad/reset/ixm_reset_sync.sv
	! cmp -s rtl/ixm_reset_sync.sv $(CHECKS_DIR)/bad/reset/ixm_reset_sync.sv
	@! { $(call reset_simulation,$(patsubst rtl/ixm_reset_sync.sv,$(CHECKS_DIR)/bad/reset/ixm_reset_sync.sv,$(RTL)),,$(CHECKS_DIR)/bad/reset/rtl.log); }

# ----------------------------------------------------------------------------
# Merge-node end markers
# ----------------------------------------------------------------------------

.PHONY: check-node check-node-bad

SBY          ?= sby
NODE_DIR     := $(CHECKS_DIR)/node
NODE_BAD_DIR := $(CHECKS_DIR)/bad/node

# $(call node_proof,JOB,PREFIX,TASKS) keeps the whole log, shows its summary
# and leaves the exit status of the proof in the shell variable status
node_proof = rm -rf $(2)_*; $(SBY) -f -j $(THREADS) --prefix $(2) $(1) $(3) > $(2).log 2>&1; status=$$?; \
  grep -E 'summary: (successful|engine_0 .* returned|  (failed|reached))|DONE' $(2).log || tail -n 20 $(2).log

# Passes only on a proof by induction and every cover reached. A failed or
# undecided proof, a time-out or a missing tool gives a status other than 0.
check-node:
	@mkdir -p $(NODE_DIR)
	@$(call node_proof,scripts/node_end_marker.sby,$(NODE_DIR)/node_end_marker,proof cover); \
	  test $$status -eq 0 && test -f $(NODE_DIR)/node_end_marker_proof/PASS \
	    && test -f $(NODE_DIR)/node_end_marker_cover/PASS \
	    && grep -q 'successful proof by k-induction' $(NODE_DIR)/node_end_marker_proof/logfile.txt

# A copy of the node whose a_pop no longer waits for both_end, so that two
# end markers that meet pop input a. Only a failed proof (status 2) passes.
check-node-bad:
	@mkdir -p $(NODE_BAD_DIR)
	sed 's/^\(  assign a_pop = push & a_wins\) & !both_end;/\1;/' rtl/ixm_merge_node.sv \
	  > $(NODE_BAD_DIR)/ixm_merge_node.sv
	! cmp -s rtl/ixm_merge_node.sv $(NODE_BAD_DIR)/ixm_merge_node.sv
	sed 's|^rtl/ixm_merge_node.sv$$|$(NODE_BAD_DIR)/ixm_merge_node.sv|' scripts/node_end_marker.sby \
	  > $(NODE_BAD_DIR)/node_end_marker.sby
	! cmp -s scripts/node_end_marker.sby $(NODE_BAD_DIR)/node_end_marker.sby
	@$(call node_proof,$(NODE_BAD_DIR)/node_end_marker.sby,$(NODE_BAD_DIR)/node_end_marker,proof); \
	  test $$status -eq 2 && test -f $(NODE_BAD_DIR)/node_end_marker_proof/FAIL

# ----------------------------------------------------------------------------
# Reset at the ports
# ----------------------------------------------------------------------------

.PHONY: check-reset-ports check-reset-ports-rtl check-reset-ports-synth check-reset-ports-routed \
        check-reset-ports-bad check-reset-ports-early check-reset-ports-early-rtl \
        check-reset-ports-early-synth check-reset-ports-early-routed

PORTS_DIR   := $(CHECKS_DIR)/reset_ports
PORTS_CASES ?= clk_alone ahb_alone mid_traffic first_access min_length both handshake_clk handshake_ahb \
               row_sweep pri_sweep idx_sweep ready_wait early_release
PORTS_SEEDS ?= 1 2 3 4 5 6 7 8

# The cases that run again with hclk a clk cycle later, so that its edges
# fall after the other parity of clk edges
PORTS_LATE       ?= min_length handshake_clk handshake_ahb
PORTS_LATE_PHASE := 1.3
PORTS_FANIN  = $(shell sed -n 's/^ *localparam int MERGE_FANIN = \([0-9]*\);/\1/p' rtl/ixm_pkg.sv)

# The macro models start from random contents in two states, as a macro
# does at power-up, because a read of an unwritten row in four states gives
# an unknown payload that the merge nodes cannot resolve (run 15). The
# random_start case runs the whole block in two states.
PORTS_MACROS := fakeram_256x128 fakeregfile_128x64

ports_plusargs = +traffic_case=tests/cases/reset_traffic_f$(PORTS_FANIN) \
                 +short_case=$(PORTS_DIR)/cases/reset_short_f$(PORTS_FANIN)

# $(call ports_case,DESIGN,START,CASE,LOG) runs one case and passes only on
# a last line of PASS
ports_case = $(call SIM_FOURSTATE,ixm_reset_tb,$(2) $(CELL_MODELS) $(SRAM_MODELS) $(1) tb/ixm_reset_tb.sv, \
  +case=$(3) $(ports_plusargs),$(4)); status=$$?; \
  test $$status -eq 0 && tail -n 1 $(4) | grep -q '^reset_ports: PASS'

# $(call ports_level,NAME,DESIGN) runs every case, the late hclk cases and
# every random start seed, and fails when any of them fails
define ports_level
	@mkdir -p $(PORTS_DIR)/$(1)
	@$(PYTHON) scripts/reset_case.py --fanin $(PORTS_FANIN) --out $(PORTS_DIR)/cases > /dev/null
	@failed=0; runs=0; \
	for run in $(PORTS_CASES) $(addprefix late:,$(PORTS_LATE)) $(addprefix random_start:,$(PORTS_SEEDS)); do \
	  name=$$run; seed=1; extra=""; two_state="$(call SIM_TWO_STATE,1,$(PORTS_MACROS))"; \
	  case $$run in \
	    late:*)         name=$${run#*:}; extra=+hclk_phase=$(PORTS_LATE_PHASE) ;; \
	    random_start:*) name=random_start; seed=$${run#*:}; two_state="$(call SIM_TWO_STATE,$$seed,$(TOP))" ;; \
	  esac; \
	  log=$(PORTS_DIR)/$(1)/$$(echo $$run | tr : _).log; start=$$(date +%s); \
	  runs=$$((runs + 1)); \
	  if ( $(call ports_case,$(2),$$two_state,$$name +seed=$$seed $$extra,$$log) ); then \
	    echo "reset ports, $(1): $$run passed, $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "reset ports, $(1): $$run FAILED ($$log)"; grep -m 5 'ERROR' $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "reset ports, $(1): $$((runs - failed)) passed, $$failed failed"; \
	test $$runs -gt 0 && test $$failed -eq 0
endef

check-reset-ports: check-reset-ports-rtl check-reset-ports-synth check-reset-ports-routed

check-reset-ports-rtl: $(CELL_MODELS)
	$(call ports_level,rtl,$(RTL))

check-reset-ports-synth: $(CELL_MODELS)
	@test -f $(SYNTH_NETLIST) || { echo "check-reset-ports-synth: no $(SYNTH_NETLIST)"; exit 1; }
	$(call ports_level,synth,$(SIM_NETLIST_FLAGS) $(SYNTH_NETLIST))

check-reset-ports-routed: $(CELL_MODELS)
	@test -f $(FINAL_NETLIST) || { echo "check-reset-ports-routed: no $(FINAL_NETLIST)"; exit 1; }
	$(call ports_level,routed,$(SIM_NETLIST_FLAGS) $(FINAL_NETLIST))

# Damaged copies of the RTL, each run in the case that should catch it, and
# each passing only when that case fails:
#   gate   the AND of each port with its reset copy taken out
#   late   each port gated with the synchronized reset one clk cycle late
#   ahb    ahb_resetn passed through two hclk flops before the register slave
#   ready  row_ready's register loaded without the first configuration word
#   spare  the row input's spare register kept through a reset once full
#   stage  the pass-through stages' valids kept through a reset once set
#   index  the index output stage's valid kept through a reset once set
# The last three still clear an unknown, so that the power-up reset works.
PORTS_BAD := $(CHECKS_DIR)/bad/reset_ports

# $(call ports_bad,FORM,CASE,LINE) passes only when the case fails on the
# damaged copy with the given error line, after the power-up reset
define ports_bad
	@design=" $(RTL) "; \
	for file in $(PORTS_BAD)/$(1)/*.sv; do design=$$(echo "$$design" | sed "s| rtl/$$(basename $$file) | $$file |"); done; \
	log=$(PORTS_BAD)/$(1)/$(2).log; \
	if ( $(call ports_case,$$design,$(call SIM_TWO_STATE,1,$(PORTS_MACROS)),$(2) +error_limit=100,$$log) ); then \
	  echo "reset ports bad, $(1): $(2) passed, but should fail"; exit 1; \
	fi; \
	grep '^ERROR' $$log | grep -v 'clk cycle 0,' | grep -m 2 '$(3)' \
	  || { echo "reset ports bad, $(1): $(2) failed, but not with '$(3)' ($$log)"; exit 1; }; \
	echo "reset ports bad, $(1): $(2) failed as it should"
endef

check-reset-ports-bad: $(CELL_MODELS)
	@mkdir -p $(addprefix $(PORTS_BAD)/,gate late ahb ready spare stage index)
	@$(PYTHON) scripts/reset_case.py --fanin $(PORTS_FANIN) --out $(PORTS_DIR)/cases > /dev/null
	for file in ixm_row_input ixm_pass_through ixm_index_out; do \
	  sed 's/ & !port_rst;$$/;/' rtl/$$file.sv > $(PORTS_BAD)/gate/$$file.sv; \
	  ! cmp -s rtl/$$file.sv $(PORTS_BAD)/gate/$$file.sv || exit 1; \
	done
	sed -e 's/^\(  assign ahb_rst = !ahb_resetn;\)$$/\1\n  logic rst_late;\n  always_ff @(posedge clk) rst_late <= rst;/' \
	    -e 's/\(\.port_rst *\)(\(row\|pri\|idx\)_port_rst)/\1(rst_late)/' \
	    rtl/catfish_ixm.sv > $(PORTS_BAD)/late/catfish_ixm.sv
	test $$(grep -c 'rst_late' $(PORTS_BAD)/late/catfish_ixm.sv) -eq 5
	sed -e 's/^  assign rst = !ahb_resetn;$$/  logic [1:0] resetn_sync;\n  always_ff @(posedge hclk) resetn_sync <= {resetn_sync[0], ahb_resetn};\n  assign rst = !resetn_sync[1];/' \
	    rtl/ixm_ahb_regs.sv > $(PORTS_BAD)/ahb/ixm_ahb_regs.sv
	! cmp -s rtl/ixm_ahb_regs.sv $(PORTS_BAD)/ahb/ixm_ahb_regs.sv
	sed 's/ready_register <= (config_seen | config_valid) & /ready_register <= /' \
	    rtl/ixm_row_input.sv > $(PORTS_BAD)/ready/ixm_row_input.sv
	! cmp -s rtl/ixm_row_input.sv $(PORTS_BAD)/ready/ixm_row_input.sv
	sed "s/^\( *\)spare_valid <= 1'b0;$$/\1spare_valid <= spare_valid === 1'b1;/" \
	    rtl/ixm_row_input.sv > $(PORTS_BAD)/spare/ixm_row_input.sv
	sed "s/^\( *\)main_valid  <= 1'b0;$$/\1main_valid  <= main_valid === 1'b1;/" \
	    rtl/ixm_pass_through.sv > $(PORTS_BAD)/stage/ixm_pass_through.sv
	sed "s/^\( *\)main_valid  <= 1'b0;$$/\1main_valid  <= main_valid === 1'b1;/" \
	    rtl/ixm_index_out.sv > $(PORTS_BAD)/index/ixm_index_out.sv
	for form in spare/ixm_row_input stage/ixm_pass_through index/ixm_index_out; do \
	  test $$(grep -c "<= [a-z_]* === 1'b1;" $(PORTS_BAD)/$$form.sv) -eq 1 || exit 1; \
	done
	$(call ports_bad,gate,mid_traffic,is 1 in the cycle in which rst_n fell)
	$(call ports_bad,late,mid_traffic,is 1 in the cycle in which rst_n fell)
	$(call ports_bad,ahb,first_access,in an ahb reset: ahb_readyout 0)
	$(call ports_bad,ready,ready_wait,row_ready opened before a configuration word)
	$(call ports_bad,spare,row_sweep,since the last clk reset)
	$(call ports_bad,stage,pri_sweep,since the last clk reset)
	$(call ports_bad,index,idx_sweep,idx beat with no row taken)

# The port reset copies released two clk edges before the logic's reset. In
# the RTL each copy has two stages and u_reset_sync three, and in a netlist
# each copy's select reads its first stage. The ports cannot show it, since
# the register behind each port is cleared by the logic's reset and loaded
# only once the logic runs, so these targets pass when the cases pass on the
# damaged copy. The release order itself is judged by check-reset-order.
PORTS_EARLY       := $(CHECKS_DIR)/early
PORTS_EARLY_CASES := early_release ready_wait

# $(call ports_early,LEVEL,DESIGN,CASES)
define ports_early
	@failed=0; \
	for name in $(3); do \
	  log=$(PORTS_EARLY)/$(1)_$$name.log; start=$$(date +%s); \
	  if ( $(call ports_case,$(2),$(call SIM_TWO_STATE,1,$(PORTS_MACROS)),$$name,$$log) ); then \
	    echo "reset ports early, $(1): $$name passed, $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "reset ports early, $(1): $$name FAILED ($$log)"; grep -m 5 'ERROR' $$log; failed=1; \
	  fi; \
	done; test $$failed -eq 0
endef

check-reset-ports-early: check-reset-ports-early-rtl check-reset-ports-early-synth check-reset-ports-early-routed

check-reset-ports-early-rtl: $(CELL_MODELS)
	@mkdir -p $(PORTS_EARLY)/rtl
	@$(PYTHON) scripts/reset_case.py --fanin $(PORTS_FANIN) --out $(PORTS_DIR)/cases > /dev/null
	sed -e 's/#(.STAGES(5)) u_reset_sync_\(row\|pri\|idx\)/#(.STAGES(2)) u_reset_sync_\1/' \
	    -e 's/#(.STAGES(2), .LATE(1.b1)) u_reset_sync /#(.STAGES(3), .LATE(1'"'"'b1)) u_reset_sync /' \
	    rtl/catfish_ixm.sv > $(PORTS_EARLY)/rtl/catfish_ixm.sv
	test $$(grep -c 'STAGES(2)) u_reset_sync_' $(PORTS_EARLY)/rtl/catfish_ixm.sv) -eq 3
	test $$(grep -c 'STAGES(3), .LATE' $(PORTS_EARLY)/rtl/catfish_ixm.sv) -eq 1
	$(call ports_early,rtl,$(patsubst rtl/catfish_ixm.sv,$(PORTS_EARLY)/rtl/catfish_ixm.sv,$(RTL)),$(PORTS_EARLY_CASES))

check-reset-ports-early-synth: $(CELL_MODELS)
	@test -f $(SYNTH_NETLIST) || { echo "check-reset-ports-early-synth: no $(SYNTH_NETLIST)"; exit 1; }
	@$(PYTHON) scripts/reset_case.py --fanin $(PORTS_FANIN) --out $(PORTS_DIR)/cases > /dev/null
	$(PYTHON) scripts/early_release.py $(SYNTH_NETLIST) $(PORTS_EARLY)/synth/$(TOP).v
	$(call ports_early,synth,$(SIM_NETLIST_FLAGS) $(PORTS_EARLY)/synth/$(TOP).v,$(PORTS_EARLY_CASES))

check-reset-ports-early-routed: $(CELL_MODELS)
	@test -f $(FINAL_NETLIST) || { echo "check-reset-ports-early-routed: no $(FINAL_NETLIST)"; exit 1; }
	@$(PYTHON) scripts/reset_case.py --fanin $(PORTS_FANIN) --out $(PORTS_DIR)/cases > /dev/null
	$(PYTHON) scripts/early_release.py $(FINAL_NETLIST) $(PORTS_EARLY)/routed/$(TOP).v
	$(call ports_early,routed,$(SIM_NETLIST_FLAGS) $(PORTS_EARLY)/routed/$(TOP).v,$(PORTS_EARLY_CASES))

# ----------------------------------------------------------------------------
# Release order of the reset synchronizers
# ----------------------------------------------------------------------------

.PHONY: check-reset-order check-reset-order-bad

ORDER_DIR     := $(CHECKS_DIR)/order
ORDER_BAD_DIR := $(CHECKS_DIR)/bad/order
ORDER_TASKS   := proof proof_skew cover_same cover_usual cover_fall cover_skew

# Passes only on two proofs by induction and every cover reached
check-reset-order:
	@mkdir -p $(ORDER_DIR)
	@$(call node_proof,scripts/reset_order.sby,$(ORDER_DIR)/reset_order,$(ORDER_TASKS)); \
	  test $$status -eq 0 \
	    && for task in $(ORDER_TASKS); do test -f $(ORDER_DIR)/reset_order_$$task/PASS || exit 1; done \
	    && grep -q 'successful proof by k-induction' $(ORDER_DIR)/reset_order_proof/logfile.txt \
	    && grep -q 'successful proof by k-induction' $(ORDER_DIR)/reset_order_proof_skew/logfile.txt

# A copy with four stages, whose first stage may sample the release two
# cycles before u_reset_sync, and u_reset_sync without late_reset. Each
# passes only as a failed proof (status 2).
check-reset-order-bad:
	@mkdir -p $(ORDER_BAD_DIR)
	@for task in bad bad_late; do \
	  $(call node_proof,scripts/reset_order.sby,$(ORDER_BAD_DIR)/reset_order,$$task); \
	  test $$status -eq 2 && test -f $(ORDER_BAD_DIR)/reset_order_$$task/FAIL || exit 1; \
	done

# ----------------------------------------------------------------------------
# DRC windows
# ----------------------------------------------------------------------------

# Windows of the die that sign-off's DRC runs in DRC_RUNS have checked; the
# die is that of the routed DEF, in um
DRC_RUNS      ?= $(sort $(wildcard $(CHECK_DIR)/drc_s*))
DRC_DIE        = $$(awk '/^UNITS DISTANCE MICRONS/ {u = $$4} /^DIEAREA/ {print "--width", $$7 / u, "--height", $$8 / u; exit}' $(FINAL_DEF))
DRC_BAD_DIR   := $(CHECKS_DIR)/bad/drc_windows

drc-windows:
	@test -n "$(DRC_RUNS)" || { echo "drc-windows: no DRC runs given"; exit 1; }
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DIE) --def $(FINAL_DEF) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  $(DRC_RUNS)

# One run whose two cuts are the same window must stop the count
drc-windows-bad:
	@test -n "$(DRC_RUNS)" || { echo "drc-windows-bad: no DRC runs given"; exit 1; }
	@rm -rf $(DRC_BAD_DIR) && mkdir -p $(DRC_BAD_DIR)/drc
	@first=$$(ls $(firstword $(DRC_RUNS))/drc/window0.gds) && \
	  ln -s $$(realpath $$first) $(DRC_BAD_DIR)/drc/window0.gds && \
	  ln -s $$(realpath $$first) $(DRC_BAD_DIR)/drc/window1.gds
	@! $(PYTHON_EXE) scripts/drc_windows.py $(DRC_DIE) $(DRC_BAD_DIR) && echo "drc-windows-bad: failed as expected"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

.PHONY: spare-report spare-report-bad check-floorplan-spares-bad

SPARE_DEF        ?= $(PLACED_DEF)
SPARE_DIR        := $(CHECKS_DIR)/spares
SPARE_REPORT      = $(SPARE_DIR)/$(basename $(notdir $(SPARE_DEF))).rpt
SPARE_BAD_DIR    := $(CHECKS_DIR)/bad/spares
SPARE_BAD_ISLAND ?= merge
SPARE_BAD_CELLS   = $(SPARE_PREFIX)$(SPARE_BAD_ISLAND)_

spare_report = $(PYTHON) scripts/spare_report.py --def $(1) --settings flow/settings.tcl $(LAYOUT_LEF_ARGS)

# Islands, area share and reach of the placed layout, or of SPARE_DEF
spare-report:
	@mkdir -p $(SPARE_DIR) && rm -f $(SPARE_REPORT)
	@$(call spare_report,$(SPARE_DEF)) --out $(SPARE_REPORT)

# $(call spare_island_copy,DIR) writes DIR/$(TOP)_placed.def, the placed
# layout without one island: its cells and ties, their nets and their pins
# on other nets, with both counts fixed. The first pass counts what is kept.
define spare_island_copy
	@rm -rf $(1) && mkdir -p $(1)
	@grep -q '^    - $(SPARE_BAD_CELLS)' $(PLACED_DEF) \
	  || { echo "$@: no cells named $(SPARE_BAD_CELLS)* in $(PLACED_DEF)"; exit 1; }
	@awk -v drop='$(SPARE_BAD_CELLS)' ' \
	  FNR == 1 { pass++ } \
	  /^COMPONENTS [0-9]+ ;$$/ { section = "components"; if (pass == 2) print "COMPONENTS " kept[section] " ;"; next } \
	  /^NETS [0-9]+ ;$$/ { section = "nets"; if (pass == 2) print "NETS " kept[section] " ;"; next } \
	  /^END / { section = ""; skip = 0 } \
	  section != "" && /^ *- / { skip = index($$2, drop) == 1; if (!skip && pass == 1) kept[section]++ } \
	  pass == 2 && !skip { \
	    line = $$0; gsub("[(] " drop "[^ ]+ [^ ]+ [)] ?", ""); \
	    if ($$0 ~ /[^ ]/ || line !~ /[^ ]/) print }' \
	  $(PLACED_DEF) $(PLACED_DEF) > $(1)/$(TOP)_placed.def
	@! grep -q '$(SPARE_BAD_CELLS)' $(1)/$(TOP)_placed.def \
	  || { echo "$@: $(SPARE_BAD_CELLS)* is still in $(1)/$(TOP)_placed.def"; exit 1; }
endef

# $(call spare_wiring_copy,DIR) writes DIR/$(TOP)_placed.def, the placed
# layout with one spare PLACED, one data input on another island's tie, one
# flop clock on a tie and one output on a tie net
define spare_wiring_copy
	@rm -rf $(1) && mkdir -p $(1)
	@awk -v spare='$(SPARE_PREFIX)' ' \
	  /^    - / { name = $$2 } \
	  name == spare "column0_00" { edits += sub(/ \+ FIXED /, " + PLACED ") } \
	  name == spare "column1_low0" { edits += gsub("[(] " spare "column1_00 D [)] ?", "") } \
	  name == "clk" { edits += gsub("[(] " spare "column3_00 CLK [)] ?", "") } \
	  name == spare "column0_low0" { edits += sub("[(] " spare "column0_tie0 L [)]", "& ( " spare "column1_00 D ) ( " spare "column2_00 QN )") } \
	  name == spare "column3_low0" { edits += sub("[(] " spare "column3_tie0 L [)]", "& ( " spare "column3_00 CLK )") } \
	  { print } \
	  END { if (edits != 5) { print "spare wiring copy: " edits " of 5 edits made" > "/dev/stderr"; exit 1 } }' \
	  $(PLACED_DEF) > $(1)/$(TOP)_placed.def
endef

# $(call spare_floorplan_bad,DIR,CHECKS) passes only when the floorplan check
# fails on DIR's copy, on each of CHECKS and on no check but a spare one
define spare_floorplan_bad
	@! PLACED_DEF=$(1)/$(TOP)_placed.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl > $(1)/check_floorplan.log 2>&1
	@grep -E '^(PASS|FAIL)  |passed, ' $(1)/check_floorplan.log
	@for check in $(2); do grep -q "^FAIL  $$check " $(1)/check_floorplan.log || exit 1; done \
	  && ! grep '^FAIL  ' $(1)/check_floorplan.log | grep -v '^FAIL  spare_' \
	  && ! grep -q 'could not run' $(1)/check_floorplan.log \
	  || { echo "$@: not failed on $(2) alone ($(1)/check_floorplan.log)"; exit 1; }
endef

# The floorplan check must fail on the spare checks without one island, and
# on the wiring and status checks with spares connected wrongly
check-floorplan-bad: check-floorplan-spares-bad

check-floorplan-spares-bad:
	$(call spare_island_copy,$(SPARE_BAD_DIR)/island)
	$(call spare_floorplan_bad,$(SPARE_BAD_DIR)/island,spare_count spare_mix spare_spread)
	@grep -q '^FAIL  spare_spread .*$(SPARE_BAD_ISLAND) missing' $(SPARE_BAD_DIR)/island/check_floorplan.log
	$(call spare_wiring_copy,$(SPARE_BAD_DIR)/wiring)
	$(call spare_floorplan_bad,$(SPARE_BAD_DIR)/wiring,spare_inputs spare_outputs spare_status)
	@echo "$@: failed on the spare checks without island $(SPARE_BAD_ISLAND) and with spares wired wrongly, as it should"

# The report must refuse the copy without one island
spare-report-bad:
	$(call spare_island_copy,$(SPARE_BAD_DIR)/report)
	@! $(call spare_report,$(SPARE_BAD_DIR)/report/$(TOP)_placed.def) > $(SPARE_BAD_DIR)/report/spare_report.log 2>&1
	@cat $(SPARE_BAD_DIR)/report/spare_report.log
	@grep -q '^spare_report: FAIL: islands with cells or ties missing: $(SPARE_BAD_ISLAND) 0 of' \
	  $(SPARE_BAD_DIR)/report/spare_report.log || { echo "$@: not refused for the missing island"; exit 1; }
