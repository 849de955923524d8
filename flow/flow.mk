# ============================================================================
# flow.mk   Layout stages, floorplan check and picture
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
PNR_DIR        ?= build/pnr
PNR_NETLIST    ?= build/synth/$(TOP).v
PNR_SDC        ?= constraints/$(TOP).sdc
PLACED_DEF     ?= $(PNR_DIR)/$(TOP)_placed.def
PLACED_NETLIST ?= $(PNR_DIR)/$(TOP)_placed.v
LAYOUT_VIEWER  ?= openroad -exit -no_init
export FLOW_HOME PNR_DIR PNR_NETLIST PNR_SDC

ifndef place_and_route
include tools/pnr.mk
endif

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

pnr_common       := flow/settings.tcl flow/setup.tcl
floorplan_inputs := $(pnr_common) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
                    $(PNR_NETLIST) $(PNR_SDC) /opt/signoff/sdc.tcl
place_inputs     := $(pnr_common) flow/place.tcl flow/scan_stitch.tcl $(PNR_SDC)

floorplan_after  :=
place_after      := floorplan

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
$(PNR_DIR)/stamps/place.sha256: $(PNR_DIR)/stamps/floorplan.sha256

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/stamps/floorplan.sha256
	@mkdir -p $(PNR_DIR)/logs
	$(call place_and_route,flow/floorplan.tcl,$(PNR_DIR)/logs/1_floorplan.log)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/stamps/place.sha256 $(PNR_DIR)/1_floorplan.odb
	@mkdir -p $(PNR_DIR)/logs
	$(call place_and_route,flow/place.tcl,$(PNR_DIR)/logs/2_place.log)

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/2_place.odb

.PHONY: floorplan place
floorplan: $(PNR_DIR)/1_floorplan.odb
place:     $(PNR_DIR)/2_place.odb

# ----------------------------------------------------------------------------
# Failing floorplan check and picture
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-bad layout-picture

# The floorplan check must fail on a copy of the placed design with one
# run-buffer macro turned to R0 (N in DEF)
check-floorplan-bad: $(PLACED_DEF)
	sed '0,/fakeram_256x128 + FIXED \(.*\) [A-Z]* ;/s//fakeram_256x128 + FIXED \1 N ;/' \
	  $(PLACED_DEF) > $(PNR_DIR)/$(TOP)_placed_r0.def
	! PLACED_DEF=$(PNR_DIR)/$(TOP)_placed_r0.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

layout-picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PNR_DIR)/$(TOP)_placed.png QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) scripts/layout_picture.tcl
