SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/synth.mk

FLOW_WORK := $(CURDIR)/build/flow
STAMPS := $(FLOW_WORK)/stamps
RESULTS := $(FLOW_WORK)/results/asap7/jubbah_itp/base
REPORTS := $(FLOW_WORK)/reports/asap7/jubbah_itp/base
LOGS := $(FLOW_WORK)/logs/asap7/jubbah_itp/base
ORFS := $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

FLOW_FILES := flow/config.mk flow/synth.mk $(wildcard flow/constraints/*.sdc)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FLOW_FILES) \
	flow/scripts/core_size.tcl flow/scripts/macro_place.tcl flow/scripts/pin_place.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/write_sdc.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl \
	scripts/check_floorplan.tcl
PLACE_INPUTS := $(STAMPS)/floorplan $(FLOW_FILES) $(wildcard flow/scripts/scan_stitch.tcl) \
	flow/scripts/connect_supply.tcl flow/scripts/report_place.tcl flow/scripts/layout_image.py \
	scripts/check_place_reports.py scripts/check_floorplan.tcl
CTS_INPUTS := $(STAMPS)/place $(FLOW_FILES)
ROUTE_INPUTS := $(STAMPS)/cts $(FLOW_FILES)
GDS_INPUTS := $(STAMPS)/route $(FLOW_FILES) flow/scripts/layer_rc.tcl

# A stage runs again only when the hash of its inputs' contents differs
# from its stamp. File dates play no part, so a fresh checkout over an
# existing build redoes nothing.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(STAMPS)/$(1); \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory do-$(1) && echo "$$hash" > $(STAMPS)/$(1) && \
		echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_WORK)/runtimes.txt; \
	fi
endef

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts route gds signoff ci clean-flow
all: gds

synth:
	$(call stage,synth,$(SYNTH_RTL) flow/synth.tcl flow/synth.mk)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS))

place: floorplan
	$(call stage,place,$(PLACE_INPUTS))

cts: place
	$(call stage,cts,$(CTS_INPUTS))

route: cts
	$(call stage,route,$(ROUTE_INPUTS))

gds: route
	$(call stage,gds,$(GDS_INPUTS))

signoff: gds
	signoff run signoff/jubbah_itp.toml

ci: place
	signoff run signoff/jubbah_itp.toml --only lock,design,bench
	signoff run signoff/jubbah_itp.toml --early $(RESULTS)/3_place.odb

# stage recipes, run unconditionally
.PHONY: do-synth do-floorplan do-place do-cts do-route do-gds
do-synth:
	rm -f $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(SYNTH_NETLIST)

do-floorplan:
	test -s $(SYNTH_NETLIST)
	rm -f $(FLOW_WORK)/core_area.mk
	$(ORFS) clean_synth clean_floorplan
	$(ORFS) do-yosys do-1_synth
	$(call ORFS_RUN,flow/scripts/core_size.tcl,2_0_core_size) CORE_AREA_FILE=$(FLOW_WORK)/core_area.mk
	$(ORFS) do-2_1_floorplan
	$(call ORFS_RUN,flow/scripts/write_sdc.tcl,2_1_write_sdc) \
		SDC_ODB=$(RESULTS)/2_1_floorplan.odb SDC_OUT=$(RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
		do-2_floorplan do-2_floorplan.sdc
	$(call ORFS_RUN,scripts/check_floorplan.tcl,2_5_check_floorplan) CHECK_DESIGN=$(RESULTS)/2_floorplan.odb

do-place:
	$(ORFS) clean_place
	$(ORFS) do-place
	$(call ORFS_RUN,flow/scripts/report_place.tcl,3_6_report_place) PLACE_DEF=$(RESULTS)/3_place.def
	python3 scripts/check_place_reports.py $(REPORTS)/place_checks.rpt $(LOGS)/3_6_report_place.log
	$(call ORFS_RUN,scripts/check_floorplan.tcl,3_7_check_floorplan) CHECK_DESIGN=$(RESULTS)/3_place.def
	$(call ORFS_RUN,flow/scripts/layout_image.py,3_8_layout_image) \
		IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_FILE=$(FLOW_WORK)/jubbah_itp_placed.png

do-cts:
	$(ORFS) clean_cts
	$(ORFS) do-cts

do-route:
	$(ORFS) clean_route
	$(ORFS) do-route

do-gds:
	$(ORFS) do-finish

clean-flow:
	rm -rf $(FLOW_WORK)
