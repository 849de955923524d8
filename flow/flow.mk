# ============================================================================
# flow.mk   Layout stages, floorplan check and picture
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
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

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

pnr_common       := flow/settings.tcl flow/setup.tcl $(PNR_SDC) constraints/common.sdc /opt/signoff/sdc.tcl
floorplan_inputs := $(pnr_common) $(PNR_NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
place_inputs     := $(pnr_common) flow/place.tcl flow/scan_stitch.tcl
cts_inputs       := $(pnr_common) flow/cts.tcl flow/scan_reorder.tcl
grt_inputs       := $(pnr_common) flow/global_route.tcl
route_inputs     := $(pnr_common) flow/route.tcl
eco_inputs       := $(pnr_common) flow/eco.tcl
final_inputs     := $(pnr_common) flow/finish.tcl
gds_inputs       := flow/merge_gds.py
views_inputs      = $(pnr_common) flow/views.tcl $(CONFIG) $(foreach mode,$(MODES),$(call mode_sdc,$(mode)))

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
       VIEW_DIR=$(HANDOFF_DIR) SIGNOFF_MODE=$(3) $(call mode_vars,$(3)) \
       $(call place_and_route,flow/views.tcl,$(PNR_DIR)/logs/$(4).log)

VIEW_MODELS := $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib
VIEW_SDCS    = $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
VIEWS        = $(HANDOFF_DIR)/$(TOP).lef $(VIEW_MODELS) $(VIEW_SDCS)

# Timing models of the main mode one corner a session, since a second corner
# loaded beside the first would lend it its clock-to-output times
$(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP).lef &: $(PNR_DIR)/stamps/views.sha256 $(PNR_DIR)/6_final.odb
	$(call view,model,slow,$(MAIN_MODE),7_views_slow)

$(HANDOFF_DIR)/$(TOP)_fast.lib: $(PNR_DIR)/stamps/views.sha256 $(PNR_DIR)/6_final.odb
	$(call view,model,fast,$(MAIN_MODE),7_views_fast)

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

# $(call model_session,SIDE,CORNER,VIEW_DIR,OUT_DIR) times the main mode
model_session = MODEL_SIDE=$(1) MODEL_CORNER=$(2) MODEL_VIEWS=$(3) MODEL_OUT=$(4) \
                MODEL_SDC='$(call mode_sdc,$(MAIN_MODE))' PNR_NETLIST=$(FINAL_NETLIST) \
                SIGNOFF_MODE=$(MAIN_MODE) $(call mode_vars,$(MAIN_MODE)) \
                $(call place_and_route,flow/model_check.tcl,$(4)/$(1)_$(2).log)

.PHONY: model-check model-check-bad

model-check: $(VIEW_MODELS) $(HANDOFF_DIR)/$(TOP).lef $(FINAL_NETLIST) $(PNR_DIR)/$(TOP).spef
	@rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	@$(call model_session,flat,slow,$(HANDOFF_DIR),$(MODEL_DIR))
	@$(call model_session,flat,fast,$(HANDOFF_DIR),$(MODEL_DIR))
	@status=0; for corner in slow fast; do \
	  ( $(call model_session,model,$$corner,$(HANDOFF_DIR),$(MODEL_DIR)) ) || status=1; \
	  echo "model-check: $$corner corner, slack in ps"; cat $(MODEL_DIR)/compare_$$corner.rpt; \
	done; \
	if [ $$status -eq 0 ]; then echo "model-check: PASS"; else echo "model-check: FAIL"; fi; exit $$status

# The slow corner judged with the fast model in place of the slow one
model-check-bad:
	@test -f $(MODEL_DIR)/budgets_slow.sdc || { echo "model-check-bad: run model-check first"; exit 1; }
	@rm -rf $(MODEL_DIR)/bad && mkdir -p $(MODEL_DIR)/bad/views
	cp $(HANDOFF_DIR)/$(TOP).lef $(MODEL_DIR)/bad/views/
	cp $(HANDOFF_DIR)/$(TOP)_fast.lib $(MODEL_DIR)/bad/views/$(TOP)_slow.lib
	cp $(addprefix $(MODEL_DIR)/,budgets_slow.sdc flat_slow.tsv flat_plain_slow.tsv) $(MODEL_DIR)/bad/
	@! ( $(call model_session,model,slow,$(MODEL_DIR)/bad/views,$(MODEL_DIR)/bad) ) > /dev/null
	@cat $(MODEL_DIR)/bad/compare_slow.rpt
	@grep -q ' FAIL ' $(MODEL_DIR)/bad/compare_slow.rpt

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
