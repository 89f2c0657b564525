# Slice flow configuration, 1.3 GHz grade

export SLICE_WORK ?= $(PROJECT_DIR)/build/rlu_slice_1300
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rlu_slice_1300.sdc
include $(dir $(lastword $(MAKEFILE_LIST)))../rlu_slice/config.mk
