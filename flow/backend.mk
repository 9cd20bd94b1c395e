# clock tree
# The macros' clock pins leave the tree builder and join the register tree
# afterwards. Leaves of 12 sinks within 20 um keep the leaf nets short.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
	-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -apply_ndr none -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export MACRO_CLOCK_LEVELS = 2
# A leaf whose port registers arrive more than this after the mean clock
# arrival at SS is fed one buffer higher up (ps; sign-off allows 58.8).
export PORT_ADVANCE_PS = 35

# The floorplan's repair also reads SETUP_SLACK_MARGIN, so the margins of the
# later repairs go under names of their own and the hooks pass them on (ps).
export REPAIR_SETUP_MARGIN = 10
# Hold at 5 ps left -0.44 ps at FF on two endpoints after extraction (run
# r04), which the ECO now repairs on sign-off's own view. At 10 ps run r05
# spent 2,073 hold buffers before the ECO.
export REPAIR_HOLD_MARGIN = 5

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_check.tcl
export ROUTE_SETUP_FLOOR = -30

# antenna repair
# ASAP7 has no antenna rules. The check after global routing found nothing
# and ran for over 17 minutes, so only the repair after detailed routing,
# on the real wires, is kept.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl
