# ============================================================================
# flow.mk   Layout stages, floorplan check and picture
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
OUTLINE        ?= full
PNR_DIR        ?= build/pnr
PNR_NETLIST    ?= build/synth/$(TOP).v
PNR_SDC        ?= constraints/$(TOP).sdc
PLACED_DEF     ?= $(PNR_DIR)/$(TOP)_placed.def
PLACED_NETLIST ?= $(PNR_DIR)/$(TOP)_placed.v
FINAL_DEF      ?= $(PNR_DIR)/$(TOP).def
FINAL_NETLIST  ?= $(PNR_DIR)/$(TOP).v
FINAL_GDS      ?= $(PNR_DIR)/$(TOP).gds
LAYOUT_VIEWER  ?= openroad -exit -no_init
PYTHON         ?= python3
export FLOW_HOME PNR_DIR PNR_NETLIST PNR_SDC

ifndef place_and_route
$(error place_and_route, the layout tool's command line, comes from tools/; include it first)
endif
ifndef TIMING_HOOK
$(error TIMING_HOOK, the timer settings of the timing models, comes from tools/; include it first)
endif

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

pnr_common       := flow/settings.tcl flow/outlines/$(OUTLINE).tcl flow/setup.tcl $(PNR_SDC) constraints/common.sdc /opt/signoff/sdc.tcl
floorplan_inputs := $(pnr_common) $(PNR_NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
place_inputs     := $(pnr_common) flow/place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl
cts_inputs       := $(pnr_common) flow/cts.tcl flow/scan_reorder.tcl
grt_inputs       := $(pnr_common) flow/global_route.tcl
route_inputs     := $(pnr_common) flow/route.tcl
eco_inputs       := $(pnr_common) flow/eco.tcl $(wildcard flow/eco_hold_$(OUTLINE).txt)
final_inputs     := $(pnr_common) flow/finish.tcl
gds_inputs       := flow/merge_gds.py
views_inputs      = $(pnr_common) flow/views.tcl $(TIMING_HOOK) $(CONFIG) $(foreach mode,$(MODES),$(call mode_sdc,$(mode)))

floorplan_after  :=
place_after      := floorplan
cts_after        := place
grt_after        := cts
route_after      := grt
eco_after        := route
final_after      := eco
gds_after        := final
views_after      := final

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and of the stamp of the stage
# before. It is rewritten only when that hash changes, so a stage reruns
# when the content of its inputs changes, whatever their dates.
$(PNR_DIR)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(foreach stage,$($*_after),cat $(@D)/$(stage).sha256;) \
	   sha256sum $($*_inputs); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(PNR_DIR)/stamps/floorplan.sha256: $(PNR_NETLIST)
$(foreach stage,place cts grt route eco final gds views, \
  $(eval $(PNR_DIR)/stamps/$(stage).sha256: $(PNR_DIR)/stamps/$($(stage)_after).sha256))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call stage,SCRIPT,LOG) runs one stage script of the layout tool
stage = @mkdir -p $(PNR_DIR)/logs && $(call place_and_route,$(1),$(PNR_DIR)/logs/$(2).log)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/stamps/floorplan.sha256
	$(call stage,flow/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/stamps/place.sha256 $(PNR_DIR)/1_floorplan.odb
	$(call stage,flow/place.tcl,2_place)

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/stamps/cts.sha256 $(PNR_DIR)/2_place.odb
	$(call stage,flow/cts.tcl,3_cts)

$(PNR_DIR)/4_grt.odb: $(PNR_DIR)/stamps/grt.sha256 $(PNR_DIR)/3_cts.odb
	$(call stage,flow/global_route.tcl,4_grt)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/stamps/route.sha256 $(PNR_DIR)/4_grt.odb
	$(call stage,flow/route.tcl,5_route)

$(PNR_DIR)/5_1_eco.odb: $(PNR_DIR)/stamps/eco.sha256 $(PNR_DIR)/5_route.odb
	$(call stage,flow/eco.tcl,5_1_eco)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/stamps/final.sha256 $(PNR_DIR)/5_1_eco.odb
	$(call stage,flow/finish.tcl,6_final)

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/2_place.odb
$(FINAL_DEF) $(FINAL_NETLIST): $(PNR_DIR)/6_final.odb

# The kit has no layout for either SRAM, so both stay empty cells
$(FINAL_GDS): $(PNR_DIR)/stamps/gds.sha256 $(PNR_DIR)/6_final.odb
	$(PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --top $(TOP) --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeram_*' 'fakeregfile_*'

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR ?= build/handoff
CONFIG      ?= signoff/$(TOP).toml
RUN         ?= unrecorded

# Modes and their constraint files as sign-off reads them, in order
config    = $(shell $(PYTHON) -c 'import tomllib; c = tomllib.load(open("$(CONFIG)", "rb")); print(" ".join($(1)))')
MODES    := $(call config,m["name"] for m in c["mode"])
MAIN_MODE = $(firstword $(MODES))
mode_sdc  = $(call config,next(m["sdc"] for m in c["mode"] if m["name"] == "$(1)"))
mode_vars = $(call config,k + "=" + str(m["vars"][k]) for m in c["mode"] if m["name"] == "$(1)" \
              for k in (m.get("vars") or dict()))

# $(call view,KIND,CORNER,MODE,LOG) runs one session of the views script
view = @mkdir -p $(PNR_DIR)/logs $(HANDOFF_DIR) && \
       VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_SDC='$(call mode_sdc,$(3))' \
       VIEW_DIR=$(HANDOFF_DIR) TIMING_HOOK=$(TIMING_HOOK) SIGNOFF_MODE=$(3) $(call mode_vars,$(3)) \
       $(call place_and_route,flow/views.tcl,$(PNR_DIR)/logs/$(4).log)

CORNERS     := slow fast
VIEW_MODELS  = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SDCS    = $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
VIEWS        = $(HANDOFF_DIR)/$(TOP).lef $(VIEW_MODELS) $(VIEW_SDCS)

# One timing model a mode and corner, each in a session of its own, since a
# second corner loaded beside the first would lend it its clock-to-output
# times. The stem is MODE_CORNER.
$(VIEW_MODELS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(PNR_DIR)/stamps/views.sha256 $(PNR_DIR)/6_final.odb
	$(call view,model,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*)),7_views_$*)

$(HANDOFF_DIR)/$(TOP).lef: $(PNR_DIR)/stamps/views.sha256 $(PNR_DIR)/6_final.odb
	$(call view,lef,slow,$(MAIN_MODE),7_views_lef)

# The views script must refuse a model with a second corner loaded, and one
# whose constraints hold a port driver
VIEWS_BAD_DIR := $(PNR_DIR)/views_bad

.PHONY: views-bad
views-bad: $(PNR_DIR)/6_final.odb
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	@echo 'set hold_corner 1; source flow/views.tcl' > $(VIEWS_BAD_DIR)/two_corners.tcl
	@{ echo 'source $(call mode_sdc,$(MAIN_MODE))'; \
	   echo 'set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports row_valid]'; } \
	  > $(VIEWS_BAD_DIR)/driver.sdc
	@! ( VIEW_KIND=model VIEW_CORNER=fast VIEW_MODE=$(MAIN_MODE) VIEW_SDC='$(call mode_sdc,$(MAIN_MODE))' \
	     VIEW_DIR=$(VIEWS_BAD_DIR) TIMING_HOOK=$(TIMING_HOOK) \
	     $(call place_and_route,$(VIEWS_BAD_DIR)/two_corners.tcl,$(VIEWS_BAD_DIR)/two_corners.log) ) > /dev/null
	@grep -h 'needs one corner loaded' $(VIEWS_BAD_DIR)/two_corners.log
	@! ( VIEW_KIND=model VIEW_CORNER=slow VIEW_MODE=$(MAIN_MODE) VIEW_SDC=$(VIEWS_BAD_DIR)/driver.sdc \
	     VIEW_DIR=$(VIEWS_BAD_DIR) TIMING_HOOK=$(TIMING_HOOK) \
	     $(call place_and_route,flow/views.tcl,$(VIEWS_BAD_DIR)/driver.log) ) > /dev/null
	@grep -h 'set_driving_cell lines' $(VIEWS_BAD_DIR)/driver.log
	@! ls $(VIEWS_BAD_DIR)/*.lib 2> /dev/null
	@echo "views-bad: both wrong sessions refused, no model written"

# Each mode's constraints as the timer applied them at the slow corner
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(PNR_DIR)/stamps/views.sha256 $(PNR_DIR)/6_final.odb
	$(call view,sdc,slow,$*,7_views_sdc_$*)

# Layout files as the final stage wrote them
$(PNR_DIR)/$(TOP).spef: $(PNR_DIR)/6_final.odb

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .def .v .spef)

$(HANDOFF_COPIES): $(HANDOFF_DIR)/%: $(PNR_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# The clock schedule is measured again at every hand-off, because it names
# the run and the commit
HANDOFF_SCHEDULE := $(HANDOFF_DIR)/$(TOP)_clock_schedule.rpt

$(HANDOFF_SCHEDULE): $(FINAL_NETLIST) $(PNR_DIR)/$(TOP).spef FORCE
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory check-clock RUN='$(RUN)' \
	  CLOCK_NETLIST=$(FINAL_NETLIST) CLOCK_SPEF=$(PNR_DIR)/$(TOP).spef
	cp $(CLOCK_DIR)/clock_schedule.rpt $@

.PHONY: handoff
handoff: $(VIEWS) $(HANDOFF_COPIES) $(HANDOFF_SCHEDULE)
	@ls -l $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Timing model against flat timing
# ----------------------------------------------------------------------------

MODEL_DIR := $(PNR_DIR)/model_check

# $(call model_session,SIDE,MODE,CORNER,VIEW_DIR,OUT_DIR) times one mode at
# one corner, as flat timing or as the model under a top
model_session = MODEL_SIDE=$(1) MODEL_MODE=$(2) MODEL_CORNER=$(3) MODEL_VIEWS=$(4) MODEL_OUT=$(5) \
                MODEL_SDC='$(call mode_sdc,$(2))' PNR_NETLIST=$(FINAL_NETLIST) TIMING_HOOK=$(TIMING_HOOK) \
                SIGNOFF_MODE=$(2) $(call mode_vars,$(2)) \
                $(call place_and_route,flow/model_check.tcl,$(5)/$(1)_$(2)_$(3).log)

# $(call model_case,MODE,CORNER) compares one model and prints its report
define model_case
	if ( $(call model_session,flat,$(1),$(2),$(HANDOFF_DIR),$(MODEL_DIR)) ) && \
	   ( $(call model_session,model,$(1),$(2),$(HANDOFF_DIR),$(MODEL_DIR)) ); then :; else status=1; fi; \
	echo "model-check: $(1) mode, $(2) corner, slack in ps"; \
	cat $(MODEL_DIR)/compare_$(1)_$(2).rpt || status=1;
endef

.PHONY: model-check model-check-bad

model-check: $(VIEW_MODELS) $(HANDOFF_DIR)/$(TOP).lef $(FINAL_NETLIST) $(PNR_DIR)/$(TOP).spef
	@rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	@status=0; \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(call model_case,$(mode),$(corner)))) \
	grep -h '^model_check: .* largest difference' $(foreach mode,$(MODES),$(foreach corner,$(CORNERS), \
	  $(MODEL_DIR)/model_$(mode)_$(corner).log)) || status=1; \
	if [ $$status -eq 0 ]; then echo "model-check: PASS"; else echo "model-check: FAIL"; fi; exit $$status

# Wrong inputs that the check must refuse: $(call model_bad,MODE,CORNER,LIB)
# judges MODE at CORNER with the model LIB in place of its own
define model_bad
	@rm -rf $(MODEL_DIR)/bad_$(1)_$(2) && mkdir -p $(MODEL_DIR)/bad_$(1)_$(2)/views
	cp $(HANDOFF_DIR)/$(TOP).lef $(MODEL_DIR)/bad_$(1)_$(2)/views/
	cp $(HANDOFF_DIR)/$(TOP)_$(3).lib $(MODEL_DIR)/bad_$(1)_$(2)/views/$(TOP)_$(1)_$(2).lib
	cp $(addprefix $(MODEL_DIR)/,budgets_$(1)_$(2).sdc flat_$(1)_$(2).tsv flat_plain_$(1)_$(2).tsv) \
	  $(MODEL_DIR)/bad_$(1)_$(2)/
	@! ( $(call model_session,model,$(1),$(2),$(MODEL_DIR)/bad_$(1)_$(2)/views,$(MODEL_DIR)/bad_$(1)_$(2)) ) > /dev/null
	@echo "model-check-bad: $(1) mode at the $(2) corner with the model $(TOP)_$(3).lib"
	@cat $(MODEL_DIR)/bad_$(1)_$(2)/compare_$(1)_$(2).rpt
	@grep -q ' FAIL ' $(MODEL_DIR)/bad_$(1)_$(2)/compare_$(1)_$(2).rpt
endef

# The shift mode with the functional model, and the slow corner with the
# fast model; each must fail on some port group
model-check-bad:
	@test -f $(MODEL_DIR)/budgets_shift_slow.sdc -a -f $(MODEL_DIR)/budgets_func_slow.sdc \
	  || { echo "model-check-bad: run model-check first"; exit 1; }
	$(call model_bad,shift,slow,func_slow)
	$(call model_bad,func,slow,func_fast)
	@echo "model-check-bad: both wrong models refused"

.PHONY: floorplan place cts grt route eco final views
floorplan: $(PNR_DIR)/1_floorplan.odb
place:     $(PNR_DIR)/2_place.odb
cts:       $(PNR_DIR)/3_cts.odb
grt:       $(PNR_DIR)/4_grt.odb
route:     $(PNR_DIR)/5_route.odb
eco:       $(PNR_DIR)/5_1_eco.odb
final:     $(PNR_DIR)/6_final.odb $(FINAL_GDS)
views:     $(VIEWS)

# ----------------------------------------------------------------------------
# Failing floorplan check and picture
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-bad layout-picture final-picture

# The floorplan check must fail on a copy of the placed design with one
# run-buffer macro turned to R0 (N in DEF)
check-floorplan-bad: $(PLACED_DEF)
	sed '0,/fakeram_256x128 + FIXED \(.*\) [A-Z]* ;/s//fakeram_256x128 + FIXED \1 N ;/' \
	  $(PLACED_DEF) > $(PNR_DIR)/$(TOP)_placed_r0.def
	! PLACED_DEF=$(PNR_DIR)/$(TOP)_placed_r0.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

layout-picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PNR_DIR)/$(TOP)_placed.png QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) scripts/layout_picture.tcl

final-picture: $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(PNR_DIR)/$(TOP).png PICTURE_NETS=clock PICTURE_PIXELS=800 QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Trial outline
# ----------------------------------------------------------------------------

# The figures of an outline at placement and global route, the congestion
# map of the global route and the picture of the placement, in trial/
TRIAL_DIR := $(PNR_DIR)/trial

.PHONY: trial
trial: $(PNR_DIR)/4_grt.odb $(PLACED_DEF)
	@mkdir -p $(TRIAL_DIR)
	GUIDES_OUT=$(TRIAL_DIR)/guides.tsv $(call place_and_route,flow/route_guides.tcl,$(PNR_DIR)/logs/route_guides.log)
	$(PYTHON) scripts/congestion_map.py $(TRIAL_DIR)/guides.tsv --png $(TRIAL_DIR)/congestion.png \
	  --report $(TRIAL_DIR)/congestion.rpt
	@rm -f $(TRIAL_DIR)/guides.tsv
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(TRIAL_DIR)/placed.png PICTURE_PIXELS=800 QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) scripts/layout_picture.tcl
	$(PYTHON) scripts/trial_report.py $(PNR_DIR) --name $(OUTLINE) > $(TRIAL_DIR)/trial.rpt
	@cat $(TRIAL_DIR)/trial.rpt

# The cells' and macros' LEF files, each as a --lef argument of the DEF
# readers
LAYOUT_LEF_ARGS = $(foreach lef,$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,--lef $(lef))

# Tracks used in the pin channels and over the run-buffer macros of the
# routed layout
.PHONY: channel-usage
channel-usage: $(FINAL_DEF)
	@mkdir -p $(PNR_DIR)/reports
	$(PYTHON) scripts/channel_usage.py --def $(FINAL_DEF) --out $(PNR_DIR)/reports/channel_usage.rpt \
	  $(LAYOUT_LEF_ARGS)

# Standard-cell area by floorplan region (west column, macro groups, center,
# east column) of the placed layout, above and below the macros' south edge
CELL_REGIONS_DEF ?= $(PLACED_DEF)

.PHONY: cell-regions
cell-regions: $(CELL_REGIONS_DEF)
	@mkdir -p $(PNR_DIR)/reports
	$(PYTHON) scripts/cell_regions.py --def $(CELL_REGIONS_DEF) --out $(PNR_DIR)/reports/cell_regions.rpt \
	  $(LAYOUT_LEF_ARGS)

# ----------------------------------------------------------------------------
# Port report
# ----------------------------------------------------------------------------

# Port groups and the valid and ready outputs of the routed layout in the
# main mode, one corner a session
.PHONY: port-report
port-report: $(PNR_DIR)/6_final.odb
	@for corner in slow fast; do \
	  PORT_CORNER=$$corner PNR_SDC=$(call mode_sdc,$(MAIN_MODE)) \
	    $(call place_and_route,flow/port_report.tcl,$(PNR_DIR)/logs/port_$$corner.log) || exit 1; \
	  cat $(PNR_DIR)/reports/port_$$corner.rpt $(PNR_DIR)/reports/port_outputs_$$corner.rpt; \
	done

# Setup and hold of each macro clock gate's enable in the main mode, and the
# gate's and the pin's clock arrival, one corner a session
.PHONY: gate-report gate-report-bad
gate-report: $(PNR_DIR)/6_final.odb
	@for corner in slow fast; do \
	  PORT_CORNER=$$corner PNR_SDC=$(call mode_sdc,$(MAIN_MODE)) \
	    $(call place_and_route,flow/gate_report.tcl,$(PNR_DIR)/logs/gates_$$corner.log) || exit 1; \
	  cat $(PNR_DIR)/reports/gates_$$corner.rpt; \
	done

# The report must fail with 900 ps of setup uncertainty on clk, in the
# constraints' own units
gate-report-bad: $(PNR_DIR)/6_final.odb
	@mkdir -p $(PNR_DIR)/bad
	{ cat $(call mode_sdc,$(MAIN_MODE)); echo 'set_clock_uncertainty -setup 900 [get_clocks clk]'; } > $(PNR_DIR)/bad/func_late_gate.sdc
	@! PORT_CORNER=slow PNR_SDC=$(PNR_DIR)/bad/func_late_gate.sdc \
	  $(call place_and_route,flow/gate_report.tcl,$(PNR_DIR)/logs/gates_bad.log)
	@grep 'gate_report: 16 macro clock pins behind a gate, 16 failed' $(PNR_DIR)/logs/gates_bad.log

# Crossing paths between the clocks at the slow corner in the main mode:
# endpoints, required time and worst slack of each group, failing on a bound
# longer than one clk period
.PHONY: crossing-report crossing-report-bad
crossing-report: $(PNR_DIR)/6_final.odb
	@PNR_SDC=$(call mode_sdc,$(MAIN_MODE)) \
	  $(call place_and_route,flow/crossing_report.tcl,$(PNR_DIR)/logs/crossings_slow.log)
	@cat $(PNR_DIR)/reports/crossings_slow.rpt

# The report must fail when the configuration words into clk are held to one
# hclk period
crossing-report-bad: $(PNR_DIR)/6_final.odb
	@mkdir -p $(PNR_DIR)/bad
	{ cat $(call mode_sdc,$(MAIN_MODE)); \
	  echo 'set_max_delay $$hclk_period -ignore_clock_latency -from $$config_words -to [get_clocks clk]'; } \
	  > $(PNR_DIR)/bad/func_long_crossing.sdc
	@! PNR_SDC=$(PNR_DIR)/bad/func_long_crossing.sdc \
	  $(call place_and_route,flow/crossing_report.tcl,$(PNR_DIR)/logs/crossings_bad.log)
	@grep 'crossing paths are bounded over one clk period' $(PNR_DIR)/logs/crossings_bad.log

# Port closure at the fall of rst_n against the logic's reset, with the
# clear pins timed, one corner a session
.PHONY: reset-order
reset-order: $(PNR_DIR)/6_final.odb
	@for corner in slow fast; do \
	  PORT_CORNER=$$corner PNR_SDC=$(call mode_sdc,$(MAIN_MODE)) \
	    $(call place_and_route,flow/reset_order.tcl,$(PNR_DIR)/logs/reset_order_$$corner.log) || exit 1; \
	  cat $(PNR_DIR)/reports/reset_order_$$corner.rpt; \
	done

# The order check must fail with a row budget of 900 ps, which leaves the
# row_ready closure no time before the logic's reset edge
.PHONY: reset-order-bad
reset-order-bad: $(PNR_DIR)/6_final.odb
	@mkdir -p $(PNR_DIR)/bad
	sed 's/^set row_budget  400$$/set row_budget  900/' $(call mode_sdc,$(MAIN_MODE)) > $(PNR_DIR)/bad/func_late_row.sdc
	! cmp -s $(call mode_sdc,$(MAIN_MODE)) $(PNR_DIR)/bad/func_late_row.sdc
	@! PORT_CORNER=slow PNR_SDC=$(PNR_DIR)/bad/func_late_row.sdc \
	  $(call place_and_route,flow/reset_order.tcl,$(PNR_DIR)/logs/reset_order_bad.log)
	@grep -A4 '^port' $(PNR_DIR)/reports/reset_order_slow.rpt
