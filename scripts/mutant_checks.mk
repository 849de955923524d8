# ============================================================================
# mutant_checks.mk   Leaf and tree checks of mutant 23
# ============================================================================

.PHONY: check-leaf-rank check-leaf-rank-bad check-tree-rank check-tree-rank-bad

MUTANT_DIR     := $(CHECKS_DIR)/mutant23
MUTANT_BAD_DIR := $(CHECKS_DIR)/bad/mutant23
TREE_PASSES    ?= 4000
TREE_FILES     := rtl/ixm_pkg.sv rtl/ixm_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv \
                  rtl/ixm_merge_node.sv rtl/ixm_merge_leaf.sv rtl/ixm_merge_tree.sv

# ----------------------------------------------------------------------------
# Leaf 2 alone
# ----------------------------------------------------------------------------

# Passes only on a proof by induction that leaf 2 with the drawn change gives
# the same head and read requests as without it, and on a reached cover of a
# rank that differs.
check-leaf-rank:
	@rm -rf $(MUTANT_DIR)/copy && mkdir -p $(MUTANT_DIR)
	$(PYTHON) scripts/mutant_copy.py --form m23 --out $(MUTANT_DIR)/copy
	@$(call node_proof,scripts/leaf_miter.sby,$(MUTANT_DIR)/leaf_miter,proof cover); \
	  test $$status -eq 0 && test -f $(MUTANT_DIR)/leaf_miter_proof/PASS \
	    && test -f $(MUTANT_DIR)/leaf_miter_cover/PASS \
	    && grep -q 'successful proof by k-induction' $(MUTANT_DIR)/leaf_miter_proof/logfile.txt

# A copy that withdraws the west request in the drawn case. Only a failed
# proof (status 2) passes.
check-leaf-rank-bad:
	@rm -rf $(MUTANT_BAD_DIR) && mkdir -p $(MUTANT_BAD_DIR)
	$(PYTHON) scripts/mutant_copy.py --form valid --out $(MUTANT_BAD_DIR)/copy
	sed 's|^build/checks/mutant23/copy/|$(MUTANT_BAD_DIR)/copy/|' scripts/leaf_miter.sby \
	  > $(MUTANT_BAD_DIR)/leaf_miter.sby
	! cmp -s scripts/leaf_miter.sby $(MUTANT_BAD_DIR)/leaf_miter.sby
	@$(call node_proof,$(MUTANT_BAD_DIR)/leaf_miter.sby,$(MUTANT_BAD_DIR)/leaf_miter,proof); \
	  test $$status -eq 2 && test -f $(MUTANT_BAD_DIR)/leaf_miter_proof/FAIL

# ----------------------------------------------------------------------------
# Whole tree with its arbiters
# ----------------------------------------------------------------------------

# $(call tree_rank,FORM,FOLDER) runs TREE_PASSES passes through the tree and
# its copy of that form and keeps the log in FOLDER/tree.log
define tree_rank
	@rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) scripts/mutant_copy.py --form $(1) --out $(2)/copy
	@$(call SIM_FOURSTATE,refill_sim,$(TREE_FILES) $(2)/copy/ixm_merge_leaf_changed.sv \
	  $(2)/copy/ixm_merge_tree_changed.sv scripts/refill_pair.sv scripts/refill_sim.sv,+passes=$(TREE_PASSES) +seed=1,$(2)/tree.log); \
	  grep -E '^(DIFFER|ERROR|refill_sim:)' $(2)/tree.log | head -n 6
endef

# Passes only where both roots stay alike, no assertion fires and the changed
# rank was reached at least once
check-tree-rank:
	$(call tree_rank,m23,$(MUTANT_DIR)/tree)
	! grep -q 'ERROR' $(MUTANT_DIR)/tree/tree.log
	tail -n 1 $(MUTANT_DIR)/tree/tree.log | grep -qx 'refill_sim: PASS'

# The copy with every rank term of leaf 2 changed must part the roots
check-tree-rank-bad:
	$(call tree_rank,leaf2,$(MUTANT_BAD_DIR)/tree)
	grep -q '^DIFFER' $(MUTANT_BAD_DIR)/tree/tree.log
