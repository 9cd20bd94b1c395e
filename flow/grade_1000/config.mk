GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/grade.mk
include $(GRADE_DIR)/../config.mk

# constraints of the grade
export FLOW_CONSTRAINTS_DIR = $(GRADE_DIR)
export CTS_SDC_FILE = $(GRADE_DIR)/flow.sdc
