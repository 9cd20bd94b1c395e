LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LAYOUT_DIR)/layout.mk
include $(LAYOUT_DIR)/../config.mk

# Outline of version 1.4, fixed before its first floorplan: the largest 2:1
# outline with 1.0's margins and whole row pairs under 15,120 um2, 153 row
# pairs of core.
export CORE_AREA = 4.320 2.160 169.560 84.780
export DIE_AREA = 0 0 173.880 86.940
# ECO 1's netlist with scan twins, macros and taps fills about 66% of it.
# core_size.tcl stops the floorplan above 69%.
export FLOORPLAN_UTILIZATION = 66

# The ten macros keep 1.0's band with narrower channels and strips, which
# leaves gaps of 5.88 um between groups.
export MACRO_CHANNEL_WIDTH = 12
export MACRO_STRIP_WIDTH = 8

# clock tree: 1.0's, then the stage balance of S2 to S4, held for one setup
# repair to the slack of S3 less this spread (ps)
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_finish.tcl
export STAGE_BALANCE_SPREAD_PS = 60
