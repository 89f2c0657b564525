# Slice flow configuration, 1.3 GHz grade

export SLICE_WORK ?= $(PROJECT_DIR)/build/rlu_slice_1300
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rlu_slice_1300.sdc
include $(dir $(lastword $(MAKEFILE_LIST)))../rlu_slice/config.mk

# Placement
# Aim the placer's congestion control at 90% of each gcell's routing capacity, the placer's own figure for a block
# that is signed off, rather than its default of 100%. At 100%, and at 95%, global routing ended one track over at one
# gcell beside a destination trie macro's pin edge (runs F1, F3 and F4), where the 1.2 GHz slice already stood at
# 100%.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
