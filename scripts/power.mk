# ============================================================================
# power.mk   Power breakdown of a sign-off result
# ============================================================================

TOP            ?= catfish_ixm
BUILD          ?= build
PYTHON         ?= python3
FLOW_HOME      ?= /opt/orfs/flow
PNR_DIR        ?= $(BUILD)/pnr$(OUTLINE_SUFFIX)
CHECKS_DIR     ?= $(BUILD)/checks$(OUTLINE_SUFFIX)

POWER_SIGNOFF  ?= $(BUILD)/signoff/$(TOP)$(OUTLINE_SUFFIX)
POWER_DEF      ?= $(PNR_DIR)/$(TOP).def
POWER_LIMITS   ?= signoff/$(TOP).limits.toml
POWER_DIR      ?= $(CHECKS_DIR)/power
POWER_OUT      ?= $(POWER_DIR)/power_breakdown.txt
POWER_SLEW_PS  ?= 20

.PHONY: power-breakdown power-breakdown-bad

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

POWER_KIT  := $(FLOW_HOME)/platforms/asap7
POWER_LIBS := $(POWER_KIT)/lib/NLDM/fakeram_256x128.lib \
              $(POWER_KIT)/lib/NLDM/fakeregfile_128x64.lib \
              $(foreach vt,RVT LVT SLVT,$(POWER_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
POWER_LEFS := $(foreach vt,R L SL,$(POWER_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(POWER_KIT)/lef/fakeram_256x128.lef \
              $(POWER_KIT)/lef/fakeregfile_128x64.lef

power_command = $(PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --def $(POWER_DEF) \
  --limits $(POWER_LIMITS) $(addprefix --liberty ,$(POWER_LIBS)) $(addprefix --lef ,$(POWER_LEFS)) \
  --slew-ps $(POWER_SLEW_PS)

# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

power-breakdown:
	@$(power_command) --out $(POWER_OUT)

# The power table with every register's internal power cut by a tenth, its
# rows still self-consistent, so that only the sum against power_mw fails
power-breakdown-bad:
	@mkdir -p $(POWER_DIR)/bad
	@test -f $(POWER_SIGNOFF)/power/instances.tsv || { echo "power-breakdown-bad: no $(POWER_SIGNOFF)/power/instances.tsv"; exit 1; }
	awk -F '\t' -v OFS='\t' 'BEGIN { OFMT = CONVFMT = "%.17g" } \
	  NR > 1 && $$2 ~ /^(DFF|SDF|DHL|DLL)/ { $$3 *= 0.9; $$6 = $$3 + $$4 + $$5 } { print }' \
	  $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DIR)/bad/instances.tsv
	! cmp -s $(POWER_SIGNOFF)/power/instances.tsv $(POWER_DIR)/bad/instances.tsv
	@! $(power_command) --instances $(POWER_DIR)/bad/instances.tsv --out $(POWER_DIR)/bad/power_breakdown.txt \
	  > $(POWER_DIR)/bad/power_breakdown.log 2>&1
	@grep 'groups do not add up' $(POWER_DIR)/bad/power_breakdown.log \
	  && echo "power-breakdown-bad: failed as it should"
