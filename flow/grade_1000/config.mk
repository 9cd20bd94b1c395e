GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/grade.mk
include $(GRADE_DIR)/../config.mk

# constraints of the grade
export FLOW_CONSTRAINTS_DIR = $(GRADE_DIR)
export CTS_SDC_FILE = $(GRADE_DIR)/flow.sdc

# placement: the core reset is buffered as trees that follow the placement
export POST_GLOBAL_PLACE_TCL = $(GRADE_DIR)/global_place.tcl

# clock tree
export PRE_CTS_TCL = $(GRADE_DIR)/cts_prepare.tcl
