# ============================================================================
# checks.mk   Simulator command lines of the project's own checks
# ============================================================================

# One four-state run: $(call SIM_FOURSTATE,TOP,FILES,PLUSARGS,LOG)
SIM_FOURSTATE = poppy sim --top $(1) --seed 1 --threads $(THREADS) \
                --timescale 1ns/1ps $(2) $(3) > $(4) 2>&1

# A netlist with the kit's cell models runs without their timing checks and
# path delays, which the kit leaves at zero
SIM_NETLIST_FLAGS = -nospecify
