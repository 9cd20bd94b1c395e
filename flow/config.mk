PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

include $(FLOW_DIR)/synth.mk

export PLATFORM = asap7
export DESIGN_NAME = jubbah_itp
export DESIGN_NICKNAME = jubbah_itp
export NUM_CORES = 8

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(SYNTH_NETLIST)
# flow.sdc is func.sdc with scan_mode left free, for the repairs
export FLOW_CONSTRAINTS_DIR = $(FLOW_DIR)/constraints
export SDC_FILE = $(FLOW_CONSTRAINTS_DIR)/flow.sdc
export CORNER = WC
# RVT is loaded for the netlist's clock gates and the SDC's port drivers
export ASAP7_USE_VT = $(FLOW_VT) RVT

# The platform assigns DONT_USE_CELLS after this file is read, so only
# override keeps these bars. DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# table macro, typical view only, loaded at both corners
KIT_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FLOORPLAN_UTILIZATION = 56
export FLOORPLAN_ASPECT = 2
# The outline is fixed with the RTL freeze: 56% of the core on the frozen
# netlist, row pairs of 0.54 um, margins of 2.16 um (4.32 um east and west).
# core_size.tcl reports the netlist's utilization of it at every floorplan.
export CORE_AREA = 4.320 2.160 181.440 90.720
export DIE_AREA = 0 0 185.760 92.880
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pin_place.tcl
export PIN_LAYER_VERTICAL = $(IO_PLACER_V)
export PIN_LAYER_HORIZONTAL = $(IO_PLACER_H)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export TAP_DISTANCE = 30
# macro band: pin-side channel of a pair, strip of a third table, least
# gap between groups (um), and the band's shift north in 2.16 um pitches
export MACRO_CHANNEL_WIDTH = 14
export MACRO_STRIP_WIDTH = 10
export MACRO_MIN_GAP = 5
export MACRO_BAND_SHIFT = 0
export MACRO_HALO_X = 2.0
export MACRO_HALO_Y = 1.08
export MACRO_ROWS_HALO_X = $(MACRO_HALO_X)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO_Y)

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9

# scan
export SCAN_CHAINS

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supply.tcl
ifneq ($(wildcard $(FLOW_DIR)/scripts/scan_stitch.tcl),)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
endif

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/layer_rc.tcl

# clock tree, routing and finishing
include $(FLOW_DIR)/backend.mk
