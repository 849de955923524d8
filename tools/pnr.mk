# ============================================================================
# pnr.mk   Place-and-route tool command line
# ============================================================================

PNR_THREADS ?= 8

# One stage script: $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1)
