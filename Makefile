SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# GRADE=1000 builds the 1.0 GHz grade in folders of its own; empty is the
# 850 MHz design of version 1.0
GRADE ?=
# LAYOUT=compact lays version 1.3's netlist out afresh in the smaller outline
# of version 1.4, in folders of its own
LAYOUT ?=
ifneq ($(LAYOUT),)
ifneq ($(GRADE),)
$(error LAYOUT=$(LAYOUT) is a layout of the 850 MHz design, not of a grade)
endif
include flow/$(LAYOUT)/layout.mk
FLOW_CONFIG := flow/$(LAYOUT)/config.mk
CONSTRAINTS_DIR := flow/constraints
GRADE_FILES := flow/$(LAYOUT)/layout.mk flow/$(LAYOUT)/config.mk
GRADE_PLACE_FILES :=
GRADE_CTS_FILES := flow/$(LAYOUT)/cts_finish.tcl flow/$(LAYOUT)/stage_balance.tcl
GRADE_ECO_FILES :=
SIGNOFF_NAME := jubbah_itp_$(LAYOUT)
FLOW_WORK := $(CURDIR)/build/$(or $(GRADE_WORK),flow_$(LAYOUT))
else ifeq ($(GRADE),)
FLOW_CONFIG := flow/config.mk
CONSTRAINTS_DIR := flow/constraints
GRADE_FILES :=
GRADE_PLACE_FILES :=
GRADE_CTS_FILES :=
GRADE_ECO_FILES :=
SIGNOFF_NAME := jubbah_itp
FLOW_WORK := $(CURDIR)/build/flow
else
include flow/grade_$(GRADE)/grade.mk
FLOW_CONFIG := flow/grade_$(GRADE)/config.mk
CONSTRAINTS_DIR := flow/grade_$(GRADE)
GRADE_FILES := flow/grade_$(GRADE)/grade.mk flow/grade_$(GRADE)/config.mk
GRADE_PLACE_FILES := flow/grade_$(GRADE)/global_place.tcl flow/scripts/reset_tree.tcl
GRADE_CTS_FILES := flow/grade_$(GRADE)/cts_prepare.tcl
# port registers of the routed tree later than this at SS get SLVT clock
# buffers before the ECO (ps; sign-off allows 5% of the period)
ECO_PORT_LIMIT_PS := 45
GRADE_ECO_FILES := flow/scripts/eco_port_clock.tcl
SIGNOFF_NAME := jubbah_itp_$(GRADE)
# GRADE_WORK names a trial folder. Stamps hash contents alone, so a trial
# folder renamed to build/flow_$(GRADE) is taken as it stands.
FLOW_WORK := $(CURDIR)/build/$(or $(GRADE_WORK),flow_$(GRADE))
endif
# VARIANT=eco1 takes checks, views and sign-off to functional ECO 1
# (version 1.3), made on the 1.0 database, and VARIANT=eco2 to functional
# ECO 2, made on the databases of 1.3, the grade and the compact layout; eco
# is the hand-off of 1.0, the grade and the compact layout
VARIANT ?= eco
ifeq ($(VARIANT),eco1)
ifneq ($(GRADE)$(LAYOUT),)
$(error VARIANT=eco1 is made on the 1.0 database only)
endif
SIGNOFF_NAME := jubbah_itp_eco1
endif
ifeq ($(VARIANT),eco2)
SIGNOFF_NAME := $(SIGNOFF_NAME)_eco2
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
VARIANT_SUFFIX := $(if $(filter eco1 eco2,$(VARIANT)),_$(VARIANT))
BUILD_SUFFIX := $(if $(GRADE),_$(GRADE))$(if $(LAYOUT),_$(LAYOUT))$(VARIANT_SUFFIX)
VIEWS_DIR := $(CURDIR)/build/views$(BUILD_SUFFIX)
CHECKS_WORK := $(CURDIR)/build/checks$(BUILD_SUFFIX)
# ECO 1 and the compact layout carry the patched RTL of build/eco1/src, and
# ECO 2 that of build/eco2/src, or of build/eco2_1000/src for the grade
PATCHED_SRC = $(if $(filter eco2,$(VARIANT)),$(if $(GRADE),$(ECO2_GRADE_SRC),$(ECO2_SRC)),$(if $(filter eco1,$(VARIANT))$(LAYOUT),$(ECO1_SRC)))
PATCHED_SRC_TARGET := $(if $(filter eco2,$(VARIANT)),eco2-src,$(if $(filter eco1,$(VARIANT))$(LAYOUT),eco1-src))
# the variant that make signoff goes on to: ECO 1 after 1.0, and ECO 2 after
# 1.3, the grade and the compact layout
NEXT_VARIANT := $(if $(filter eco2,$(VARIANT)),,$(if $(filter eco1,$(VARIANT))$(GRADE)$(LAYOUT),eco2,eco1))

include flow/synth.mk

STAMPS := $(FLOW_WORK)/stamps
RESULTS := $(FLOW_WORK)/results/asap7/jubbah_itp/base
REPORTS := $(FLOW_WORK)/reports/asap7/jubbah_itp/base
LOGS := $(FLOW_WORK)/logs/asap7/jubbah_itp/base
ORFS := $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# shift.sdc is read by sign-off alone, so it is no input of any stage
FLOW_FILES := flow/config.mk flow/synth.mk $(CONSTRAINTS_DIR)/flow.sdc $(CONSTRAINTS_DIR)/func.sdc $(GRADE_FILES)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FLOW_FILES) \
	flow/scripts/core_size.tcl flow/scripts/macro_place.tcl flow/scripts/pin_place.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/write_sdc.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl \
	scripts/check_floorplan.tcl
PLACE_INPUTS := $(STAMPS)/floorplan $(FLOW_FILES) $(wildcard flow/scripts/scan_stitch.tcl) \
	flow/scripts/connect_supply.tcl flow/scripts/report_place.tcl flow/scripts/layout_image.py \
	scripts/check_place_reports.py scripts/check_floorplan.tcl $(GRADE_PLACE_FILES)
BACKEND_FILES := flow/backend.mk flow/scripts/clock_report.tcl
CTS_INPUTS := $(STAMPS)/place $(FLOW_FILES) $(BACKEND_FILES) \
	flow/scripts/cts_prepare.tcl flow/scripts/cts_finish.tcl flow/scripts/scan_restitch.tcl $(GRADE_CTS_FILES)
ROUTE_INPUTS := $(STAMPS)/cts $(FLOW_FILES) $(BACKEND_FILES) \
	flow/scripts/global_route_setup.tcl flow/scripts/global_route_check.tcl flow/scripts/congestion_image.tcl
GDS_INPUTS := $(STAMPS)/route $(FLOW_FILES) $(BACKEND_FILES) \
	flow/scripts/layer_rc.tcl flow/scripts/final_timing.tcl flow/scripts/final_timing_session.tcl
ECO_INPUTS := $(STAMPS)/gds $(FLOW_FILES) $(BACKEND_FILES) flow/scripts/eco.tcl flow/scripts/eco_route.tcl \
	$(GRADE_ECO_FILES)

# A stage runs again only when the hash of its inputs' contents, taken in
# the order listed, and of its settings (the third argument) differs from its
# stamp. File dates and folder names play no part, so a fresh checkout over
# an existing build, the build folder moved to another checkout, or a trial
# folder renamed into place redoes nothing. A missing input stops the stage.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { for input in $(2); do sha256sum < "$$input" || exit 1; done; \
		echo "settings: $(3)"; } | sha256sum | cut -c1-64) || exit 1; \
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
.PHONY: all synth floorplan place cts route gds eco signoff ci clean-flow grade-1000 signoff-1000
.PHONY: compact signoff-compact
all: eco

# the 1.0 GHz grade
grade-1000:
	$(MAKE) --no-print-directory GRADE=1000 eco

signoff-1000:
	$(MAKE) --no-print-directory GRADE=1000 signoff

# the compact derivative, version 1.4
compact:
	$(MAKE) --no-print-directory LAYOUT=compact eco

signoff-compact:
	$(MAKE) --no-print-directory LAYOUT=compact signoff

# The compact layout takes ECO 1's synthesized netlist as it stands.
ifneq ($(LAYOUT),)
synth: synth-eco1
else
synth:
	$(call stage,synth,$(SYNTH_RTL) flow/synth.tcl flow/synth.mk $(filter %/grade.mk,$(GRADE_FILES)))
endif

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

eco: gds
	$(call stage,eco,$(ECO_INPUTS),ECO_PORT_LIMIT_PS=$(ECO_PORT_LIMIT_PS))

# The sign-off command and the project's own checks both run, and the
# target fails if either does.
# The target then goes on to the functional ECO made on the database just
# signed off (ECO 1 on 1.0, ECO 2 on 1.3, the grade and the compact layout),
# and signs that off too.
signoff: $(VARIANT) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(if $(NEXT_VARIANT),$(MAKE) --no-print-directory VARIANT=$(NEXT_VARIANT) signoff || status=1;) \
	exit $$status

# CI: the flow to placement and the function checks of 1.0, the grade and
# the ECO side by side, each target's output held until it ends. The flow's
# own steps must run one after the other, so the stages are made with -j1.
.PHONY: ci-flow ci-function ci-grade ci-eco1 ci-eco2 ci-compact
ci:
	$(MAKE) --no-print-directory eco1-src eco2-src
	$(MAKE) --no-print-directory -j 6 --output-sync=target ci-flow ci-function ci-grade ci-eco1 ci-eco2 ci-compact
	scripts/reset_xcheck.sh

ci-flow:
	$(MAKE) --no-print-directory -j1 place
	signoff run signoff/jubbah_itp.toml -j 4 --early $(RESULTS)/3_place.odb --out build/ci/early

ci-function: cases-check
	python3 -m unittest discover -s model -p 'test_*.py'
	signoff run signoff/jubbah_itp.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function
	scripts/bench_period_check.sh build/ci/function/bench/obj/bench

ci-grade:
	$(MAKE) --no-print-directory -j1 GRADE=1000 synth
	signoff run signoff/jubbah_itp_1000.toml -j 2 --only lock,design,bench --out build/ci/grade_1000
	signoff run signoff/jubbah_itp_1000.toml -j 2 --early build/synth_1000/jubbah_itp.synth.v --out build/ci/grade_1000_early

# The compact layout is taken through global placement and scan stitching
# only, to stay within CI's time. Its bench is ECO 1's (same RTL, traces and
# design description), which ci-eco1 runs.
ci-compact:
	$(MAKE) --no-print-directory -j1 LAYOUT=compact global-place
	signoff run signoff/jubbah_itp_compact.toml -j 2 --only lock,design --out build/ci/compact
	signoff run signoff/jubbah_itp_compact_eco2.toml -j 2 --only lock,design --out build/ci/compact_eco2
	signoff run signoff/jubbah_itp_compact.toml -j 2 --early build/flow_compact/results/asap7/jubbah_itp/base/3_3_place_gp.odb \
		--out build/ci/compact_early

ci-eco1: cases-eco1-check
	python3 -m unittest discover -s $(ECO1_SRC)/model -p 'test_*.py'
	signoff run signoff/jubbah_itp_eco1.toml -j 2 --only lock,design,bench --out build/ci/eco1

# ECO 2 on 1.3 and on the grade; the compact layout's ECO 2 has the bench of
# 1.3's
ci-eco2: cases-eco2-check
	python3 -m unittest discover -s $(ECO2_SRC)/model -p 'test_*.py'
	python3 -m unittest discover -s $(ECO2_GRADE_SRC)/model -p 'test_*.py'
	signoff run signoff/jubbah_itp_eco2.toml -j 2 --only lock,design,bench --out build/ci/eco2
	signoff run signoff/jubbah_itp_1000_eco2.toml -j 2 --only lock,design,bench --out build/ci/eco2_1000

# Functional ECO 1 (version 1.3, CTRL.ALLOC_OFF) on the 1.0 database. The
# RTL, model and generator of 1.0 stay as released; the patches in eco/ are
# applied to copies in build/eco1/src, which design_eco1.json names.
ECO1_SRC := build/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco1-src synth-eco1

# Copies of the 1.0 sources (1) with patches (2) applied. They are written to
# a folder of their own and replace the current ones only when they differ,
# so that builds running side by side can read them while another one makes
# them. design.json is the 1.0 design description, whose RTL paths then name
# the patched copies, for scripts that read the sources from a root
# (scripts/reset_xcheck.sh).
define patched_copy
	mkdir -p $(dir $(1))
	new=$$(mktemp -d $(1).XXXXXX) && \
	mkdir -p $$new/tests && \
	cp -r rtl model $$new/ && \
	cp tests/gen_cases.py $$new/tests/ && \
	cp design.json $$new/ && \
	for patch in $(2); do \
		patch --quiet --strip=1 --fuzz=0 --no-backup-if-mismatch --directory=$$new < $$patch || exit 1; \
	done && \
	if diff -r -q $$new $(1) >/dev/null 2>&1; then \
		rm -rf $$new; \
	else \
		rm -rf $(1) && mv $$new $(1); \
	fi
endef

eco1-src:
	$(call patched_copy,$(ECO1_SRC),$(ECO1_PATCHES))

# the patched RTL through the 1.0 synthesis script
synth-eco1: eco1-src
	$(MAKE) --no-print-directory GRADE= LAYOUT= SYNTH_DIR=build/synth_eco1 SYNTH_DESIGN=design_eco1.json \
		FLOW_WORK=$(CURDIR)/build/eco1 synth

# The testbench's traces, one folder per core period (tests/cases/1176ps for
# 1.0, tests/cases/1000ps for the grade), are written by tests/gen_cases.py,
# which fails when a run misses one of its goals. cases-check writes them
# again in the build folder and compares them with the committed ones.
.PHONY: cases cases-check
cases:
	python3 tests/gen_cases.py

cases-check:
	rm -rf build/cases
	python3 tests/gen_cases.py --out build/cases > build/cases.log || { cat build/cases.log; exit 1; }
	tail -n 1 build/cases.log
	diff -r tests/cases/1176ps build/cases/1176ps
	diff -r tests/cases/1000ps build/cases/1000ps

# Functional ECO 2 (register writes in a held core reset). The patches in
# eco/eco2/ are applied after those of ECO 1 for 1.3 and the compact layout
# (build/eco2/src, design_eco2.json), and alone for the grade
# (build/eco2_1000/src, design_1000_eco2.json).
ECO2_SRC := build/eco2/src
ECO2_GRADE_SRC := build/eco2_1000/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
.PHONY: eco2-src synth-eco2
eco2-src:
	$(call patched_copy,$(ECO2_SRC),$(ECO1_PATCHES) $(ECO2_PATCHES))
	$(call patched_copy,$(ECO2_GRADE_SRC),$(ECO2_PATCHES))

# the patched RTL through the synthesis of 1.0, or of the grade
synth-eco2: eco2-src
	$(MAKE) --no-print-directory LAYOUT= VARIANT=eco SYNTH_DIR=build/synth$(if $(GRADE),_$(GRADE))_eco2 \
		SYNTH_DESIGN=design$(if $(GRADE),_$(GRADE))_eco2.json FLOW_WORK=$(CURDIR)/build/eco2$(if $(GRADE),_$(GRADE)) synth

# the ECOs' traces, from the patched models and generators
.PHONY: cases-eco1 cases-eco1-check
cases-eco1: eco1-src
	python3 $(ECO1_SRC)/tests/gen_cases.py --period-ps 1176 --out tests/cases/eco1

cases-eco1-check: eco1-src
	rm -rf build/eco1/cases
	python3 $(ECO1_SRC)/tests/gen_cases.py --period-ps 1176 --out build/eco1/cases > build/eco1/cases.log \
		|| { cat build/eco1/cases.log; exit 1; }
	tail -n 1 build/eco1/cases.log
	diff -r tests/cases/eco1/1176ps build/eco1/cases/1176ps

.PHONY: cases-eco2 cases-eco2-check
cases-eco2: eco2-src
	python3 $(ECO2_SRC)/tests/gen_cases.py --period-ps 1176 --out tests/cases/eco2
	python3 $(ECO2_GRADE_SRC)/tests/gen_cases.py --period-ps 1000 --out tests/cases/eco2

cases-eco2-check: eco2-src
	rm -rf build/eco2/cases
	python3 $(ECO2_SRC)/tests/gen_cases.py --period-ps 1176 --out build/eco2/cases > build/eco2/cases.log \
		|| { cat build/eco2/cases.log; exit 1; }
	python3 $(ECO2_GRADE_SRC)/tests/gen_cases.py --period-ps 1000 --out build/eco2/cases >> build/eco2/cases.log \
		|| { cat build/eco2/cases.log; exit 1; }
	grep -v '^ ' build/eco2/cases.log | tail -n 2
	diff -r tests/cases/eco2/1176ps build/eco2/cases/1176ps
	diff -r tests/cases/eco2/1000ps build/eco2/cases/1000ps

# stage recipes, run unconditionally
.PHONY: do-synth do-floorplan do-place do-cts do-route do-gds do-eco
do-synth:
	rm -f $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(SYNTH_NETLIST)

do-floorplan:
	test -s $(SYNTH_NETLIST)
	$(ORFS) clean_synth clean_floorplan
	$(ORFS) do-yosys do-1_synth
	$(call ORFS_RUN,flow/scripts/core_size.tcl,2_0_core_size)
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

# global placement with scan stitching, and the floorplan and scan checks on
# it, without the rest of the place stage (for CI)
.PHONY: global-place
global-place: floorplan
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call ORFS_RUN,scripts/check_floorplan.tcl,3_7_check_floorplan_global) CHECK_DESIGN=$(RESULTS)/3_3_place_gp.odb

do-cts:
	$(ORFS) clean_cts
	$(ORFS) do-cts

do-route:
	$(ORFS) clean_route
	$(ORFS) do-route

do-gds:
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds

# The ECO reads the final database and its parasitics and writes a database
# ready for the final report of its own variant, which then streams the GDS.
# It runs on every pass, so the variant eco always holds the hand-off design,
# repaired or passed on unchanged. Unchanged, the routed database's final
# report, parasitics and GDS are copied over as they are.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/jubbah_itp/eco
HANDOFF := $(FLOW_WORK)/results/asap7/jubbah_itp/$(VARIANT)
# A detailed route that stops with DRT-1231 (a pin without an access point)
# is run again, in a new session, with that pin's net stripped of its wires
# too, up to ECO_ROUTE_ROUNDS times (flow/scripts/eco_route.tcl).
ECO_ROUTE_ROUNDS := 6
do-eco:
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/jubbah_itp/eco $(FLOW_WORK)/reports/asap7/jubbah_itp/eco
	rm -f $(LOGS)/7_eco*.log
	mkdir -p $(ECO_RESULTS)
ifneq ($(GRADE_ECO_FILES),)
	$(call ORFS_RUN,flow/scripts/eco_port_clock.tcl,7_0_eco_port_clock) ECO_ODB=$(RESULTS)/6_final.odb \
		ECO_SPEF=$(RESULTS)/6_final.spef ECO_PORT_ODB=$(ECO_RESULTS)/port_clock.odb \
		ECO_PORT_LIMIT_PS=$(ECO_PORT_LIMIT_PS)
	$(call ORFS_RUN,flow/scripts/eco.tcl,7_eco) ECO_ODB=$(ECO_RESULTS)/port_clock.odb \
		ECO_SPEF=$(RESULTS)/6_final.spef ECO_RESULTS=$(ECO_RESULTS)
else
	$(call ORFS_RUN,flow/scripts/eco.tcl,7_eco) ECO_ODB=$(RESULTS)/6_final.odb \
		ECO_SPEF=$(RESULTS)/6_final.spef ECO_RESULTS=$(ECO_RESULTS)
endif
	cp $(RESULTS)/scan_chains*.txt $(ECO_RESULTS)/
	@# clock buffers swapped and nothing else to repair: only a new report and GDS
	if [ -f $(ECO_RESULTS)/unchanged ] && [ -f $(ECO_RESULTS)/port_clock_changed ]; then \
		$(ORFS) FLOW_VARIANT=eco do-6_report do-gds; \
	elif [ -f $(ECO_RESULTS)/unchanged ]; then \
		cp $(RESULTS)/6_final.* $(ECO_RESULTS)/; \
		mkdir -p $(FLOW_WORK)/reports/asap7/jubbah_itp/eco; \
		cp $(REPORTS)/6_final_* $(FLOW_WORK)/reports/asap7/jubbah_itp/eco/; \
	else \
		$(call eco_route,$(ECO_RESULTS),7_eco_route) && \
		$(ORFS) FLOW_VARIANT=eco do-6_report do-gds; \
	fi

# detailed route of an ECO's results folder (1), in rounds logged as (2)_N
define eco_route
	round=1; \
	until $(call ORFS_RUN,flow/scripts/eco_route.tcl,$(2)_$$round) \
			ECO_RESULTS=$(1) ECO_NO_ACCESS=$(1)/eco_no_access.txt; do \
		pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
			$(LOGS)/$(2)_$$round.log); \
		if [ -z "$$pin" ] || [ $$round -ge $(ECO_ROUTE_ROUNDS) ] || grep -qxF "$$pin" $(1)/eco_no_access.txt 2>/dev/null; then \
			echo "ECO route failed in round $$round: see $(LOGS)/$(2)_$$round.log"; exit 1; \
		fi; \
		echo "$$pin" >> $(1)/eco_no_access.txt; \
		echo "ECO route round $$round stopped on $$pin (DRT-1231); its net is routed again"; \
		round=$$((round + 1)); \
	done
endef

# Functional ECO 1 (version 1.3): the netlist change of eco/rtl.patch made
# on the hand-off database of 1.0, routed incrementally, then extracted and
# streamed by the flow's final report and GDS steps of its own variant.
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/jubbah_itp/eco1
ECO1_INPUTS := $(STAMPS)/eco $(CURDIR)/build/eco1/stamps/synth eco/rtl.patch $(FLOW_FILES) $(BACKEND_FILES) \
	flow/scripts/eco1.tcl flow/scripts/eco_route.tcl flow/scripts/global_route_setup.tcl
.PHONY: eco1 do-eco1
eco1: eco synth-eco1
	@test -z "$(GRADE)" || { echo "eco1 is made on the 1.0 database only"; exit 1; }
	$(call stage,eco1,$(ECO1_INPUTS))

do-eco1:
	rm -rf $(ECO1_RESULTS) $(FLOW_WORK)/logs/asap7/jubbah_itp/eco1 $(FLOW_WORK)/reports/asap7/jubbah_itp/eco1
	rm -f $(LOGS)/7_eco1*.log
	mkdir -p $(ECO1_RESULTS)
	$(call ORFS_RUN,flow/scripts/eco1.tcl,7_eco1) ECO1_ODB=$(ECO_RESULTS)/6_final.odb \
		ECO1_SPEF=$(ECO_RESULTS)/6_final.spef ECO1_CHAINS=$(ECO_RESULTS)/scan_chains.txt \
		ECO1_RESULTS=$(ECO1_RESULTS)
	$(call eco_route,$(ECO1_RESULTS),7_eco1_route)
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds

# Functional ECO 2: the netlist change of eco/eco2/rtl.patch made on 1.3's
# ECO 1 database, or on the hand-off database of the grade or of the compact
# layout, routed incrementally, then extracted and streamed as for ECO 1.
ECO2_BEFORE := $(if $(GRADE)$(LAYOUT),eco,eco1)
ECO2_START := $(FLOW_WORK)/results/asap7/jubbah_itp/$(ECO2_BEFORE)
ECO2_RESULTS := $(FLOW_WORK)/results/asap7/jubbah_itp/eco2
ECO2_INPUTS := $(STAMPS)/$(ECO2_BEFORE) $(CURDIR)/build/eco2$(if $(GRADE),_$(GRADE))/stamps/synth eco/eco2/rtl.patch \
	$(FLOW_FILES) $(BACKEND_FILES) flow/scripts/eco2.tcl flow/scripts/eco_route.tcl flow/scripts/global_route_setup.tcl
.PHONY: eco2 do-eco2
eco2: $(ECO2_BEFORE) synth-eco2
	$(call stage,eco2,$(ECO2_INPUTS))

do-eco2:
	rm -rf $(ECO2_RESULTS) $(FLOW_WORK)/logs/asap7/jubbah_itp/eco2 $(FLOW_WORK)/reports/asap7/jubbah_itp/eco2
	rm -f $(LOGS)/7_eco2*.log
	mkdir -p $(ECO2_RESULTS)
	$(call ORFS_RUN,flow/scripts/eco2.tcl,7_eco2) ECO2_ODB=$(ECO2_START)/6_final.odb \
		ECO2_SPEF=$(ECO2_START)/6_final.spef ECO2_RESULTS=$(ECO2_RESULTS)
	cp $(ECO2_START)/scan_chains*.txt $(ECO2_RESULTS)/
	$(call eco_route,$(ECO2_RESULTS),7_eco2_route)
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds

clean-flow:
	rm -rf $(FLOW_WORK)

# own checks of the targets that signoff does not measure, on the newest
# database unless CHECK_DB names one
CHECK_DB ?= $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb $(HANDOFF)/6_final.odb))
CHECK_SPEF ?= $(if $(filter %6_final.odb,$(CHECK_DB)),$(wildcard $(dir $(CHECK_DB))6_final.spef))
.PHONY: checks checks-selftest
# the flow configuration's utilization target, for check_targets.tcl
FLOW_SETTING = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
checks checks-selftest: export FLOW_CONSTRAINTS_DIR = $(CURDIR)/$(CONSTRAINTS_DIR)
checks checks-selftest: export FLOORPLAN_UTILIZATION = $(call FLOW_SETTING,FLOORPLAN_UTILIZATION)
checks-selftest: export VIEWS_DIR := $(VIEWS_DIR)
checks-selftest: export SELFTEST_WORK := $(CHECKS_WORK)/selftest
checks-selftest: MACRO_CHANNEL_WIDTH = $(call FLOW_SETTING,MACRO_CHANNEL_WIDTH)
checks: $(PATCHED_SRC_TARGET)
	@test -n "$(CHECK_DB)" || { echo "FAIL checks: no flow database in $(RESULTS)"; exit 1; }
	@test -n "$$FLOORPLAN_UTILIZATION" || { echo "FAIL checks: no FLOORPLAN_UTILIZATION in $(FLOW_CONFIG)"; exit 1; }
	status=0; \
	scripts/check_targets.tcl $(CHECK_DB) $(CHECK_SPEF) || status=1; \
	python3 scripts/scan_shift.py $(CHECK_DB) --work $(CHECKS_WORK)/scan || status=1; \
	scripts/check_shift_capture.tcl $(CHECK_DB) || status=1; \
	RESET_XCHECK_WORK=$(CHECKS_WORK)/reset_xcheck scripts/reset_xcheck.sh $(PATCHED_SRC) || status=1; \
	python3 scripts/check_views.py $(VIEWS_DIR) $(HANDOFF)/6_final.odb $(HANDOFF)/6_final.spef \
		--sdc $(CURDIR)/$(CONSTRAINTS_DIR)/func.sdc --signoff $(CURDIR)/build/signoff/$(SIGNOFF_NAME) \
		--work $(CHECKS_WORK)/views || status=1; \
	exit $$status

# The floorplan checks are run on the flow's own floorplan with one setting
# planted off the configuration: a utilization target 10 points low, and a
# channel width 2 um off its setting.
SELFTEST_UTILIZATION = $(shell echo $$(( $(FLOORPLAN_UTILIZATION) - 10 )))
checks-selftest: $(PATCHED_SRC_TARGET)
	@test -n "$(CHECK_DB)" || { echo "FAIL checks-selftest: no flow database in $(RESULTS)"; exit 1; }
	@test -n "$$FLOORPLAN_UTILIZATION" || { echo "FAIL checks-selftest: no FLOORPLAN_UTILIZATION in $(FLOW_CONFIG)"; exit 1; }
	status=0; \
	scripts/checks_selftest.sh $(CHECK_DB) $(PATCHED_SRC) || status=1; \
	if $(call ORFS_RUN,flow/scripts/core_size.tcl,2_0_core_size_fault) \
			FLOORPLAN_UTILIZATION=$(SELFTEST_UTILIZATION) >/dev/null 2>&1; then \
		echo "FAIL core_size at a $(SELFTEST_UTILIZATION)% target: not caught"; status=1; \
	elif grep -q 'FLW-0201' $(LOGS)/2_0_core_size_fault.log; then \
		echo "PASS core_size at a $(SELFTEST_UTILIZATION)% target: caught ($$(grep -m1 FLW-0201 $(LOGS)/2_0_core_size_fault.log))"; \
	else \
		echo "FAIL core_size at a $(SELFTEST_UTILIZATION)% target: no FLW-0201 in $(LOGS)/2_0_core_size_fault.log"; status=1; \
	fi; \
	$(call ORFS_RUN,scripts/check_floorplan.tcl,2_5_check_floorplan_fault_utilization) \
		CHECK_DESIGN=$(RESULTS)/2_floorplan.odb FLOORPLAN_UTILIZATION=$(SELFTEST_UTILIZATION) >/dev/null 2>&1; \
	code=$$?; line=$$(grep -m1 '^FAIL utilization' $(LOGS)/2_5_check_floorplan_fault_utilization.log); \
	if [ $$code -ne 0 ] && [ -n "$$line" ]; then \
		echo "PASS check_floorplan at a $(SELFTEST_UTILIZATION)% target: caught ($$line)"; \
	else \
		echo "FAIL check_floorplan at a $(SELFTEST_UTILIZATION)% target: not caught, exit $$code"; status=1; \
	fi; \
	$(call ORFS_RUN,scripts/check_floorplan.tcl,2_5_check_floorplan_fault_channel) \
		CHECK_DESIGN=$(RESULTS)/2_floorplan.odb MACRO_CHANNEL_WIDTH=$$(( $(MACRO_CHANNEL_WIDTH) + 2 )) >/dev/null 2>&1; \
	code=$$?; line=$$(grep -m1 '^FAIL macro orientation' $(LOGS)/2_5_check_floorplan_fault_channel.log); \
	if [ $$code -ne 0 ] && [ -n "$$line" ]; then \
		echo "PASS check_floorplan with the channel 2 um off: caught ($$line)"; \
	else \
		echo "FAIL check_floorplan with the channel 2 um off: not caught, exit $$code"; status=1; \
	fi; \
	exit $$status

# hand-off views of the final (ECO) database: GDS, LEF, Liberty at SS and FF,
# routed netlist, SPEF, SDC
VIEWS_FROM = VIEWS_ODB=$(HANDOFF)/6_final.odb VIEWS_SPEF=$(HANDOFF)/6_final.spef \
	VIEWS_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/func.sdc VIEWS_GDS=$(HANDOFF)/6_final.gds VIEWS_DIR=$(VIEWS_DIR)
.PHONY: views
views: $(VARIANT)
	rm -f $(VIEWS_DIR)/*.lib
	$(call ORFS_RUN,flow/scripts/write_views.tcl,8_1_views_slow$(VARIANT_SUFFIX)) VIEWS_CORNER=slow $(VIEWS_FROM)
	$(call ORFS_RUN,flow/scripts/write_views.tcl,8_2_views_fast$(VARIANT_SUFFIX)) VIEWS_CORNER=fast $(VIEWS_FROM)
	ls -l $(VIEWS_DIR)

# geometry of the hand-off GDS against another build's (GDS_REFERENCE=path)
PYTHON_EXE ?= python3
.PHONY: gds-compare
gds-compare:
	@test -n "$(GDS_REFERENCE)" || { echo "FAIL gds-compare: GDS_REFERENCE is not set"; exit 1; }
	$(PYTHON_EXE) scripts/gds_compare.py $(GDS_REFERENCE) $(HANDOFF)/6_final.gds

# the flow's worst endpoints against a sign-off run's, per mode and corner,
# with the flow's parasitics; CORRELATION_ORDER=written reads the database's
# written SDC before the SPEF, as the flow's reports did up to run r05
CORRELATION_DB ?= $(HANDOFF)/6_final.odb
CORRELATION_SIGNOFF ?= $(CURDIR)/build/signoff/$(SIGNOFF_NAME)
CORRELATION_ORDER ?= committed
CORRELATION_WORK ?= $(CURDIR)/build/checks/correlation$(if $(GRADE),_$(GRADE))/$(CORRELATION_ORDER)
CORRELATION_VIEWS = $(if $(filter written,$(CORRELATION_ORDER)),func/SS func/FF,func/SS func/TT func/FF shift/SS shift/TT shift/FF)
.PHONY: correlation
correlation:
	rm -rf $(CORRELATION_WORK)
	mkdir -p $(CORRELATION_WORK)
	for view in $(CORRELATION_VIEWS); do \
		mode=$${view%/*}; corner=$${view#*/}; \
		if [ $(CORRELATION_ORDER) = written ]; then sdc=$(dir $(CORRELATION_DB))6_final.sdc; \
		elif [ $$mode = func ]; then sdc=$(CURDIR)/$(CONSTRAINTS_DIR)/flow.sdc; \
		else sdc=$(CURDIR)/$(CONSTRAINTS_DIR)/shift.sdc; fi; \
		FLOW_CONSTRAINTS_DIR=$(CURDIR)/$(CONSTRAINTS_DIR) scripts/timing_correlation.tcl $(CORRELATION_DB) \
			$(dir $(CORRELATION_DB))6_final.spef $$sdc $$corner $(CORRELATION_ORDER) \
			$(CORRELATION_WORK)/$${mode}_$$corner.tsv > $(CORRELATION_WORK)/$${mode}_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { echo "FAIL correlation: a timing session failed, see $(CORRELATION_WORK)"; exit 1; }
	python3 scripts/timing_correlation.py $(CORRELATION_WORK) $(CORRELATION_SIGNOFF) \
		--views $(CORRELATION_VIEWS) | tee $(CORRELATION_WORK)/correlation.txt

# pictures of functional ECO 1 with its cells highlighted: the die, the APB
# unit at the west edge and the core's copy of CTRL (areas in um)
ECO1_IMAGES := die: apb:0,14,24,38 core:44,20,70,34
.PHONY: eco1-images
eco1-images: eco1
	for view in $(ECO1_IMAGES); do \
		name=$${view%%:*}; area=$${view#*:}; \
		$(call ORFS_RUN,flow/scripts/eco1_image.tcl,8_4_eco1_image_$$name) IMAGE_ODB=$(ECO1_RESULTS)/6_final.odb \
			IMAGE_FILE=$(FLOW_WORK)/jubbah_itp_eco1_$$name.png IMAGE_AREA="$${area//,/ }" || exit 1; \
	done

# pictures of functional ECO 2 with its two gates and the two request
# synchronizer flops highlighted, 6 um around them
.PHONY: eco2-images
eco2-images: eco2
	cells="$$(sed -n 's/^\(_[0-9]*_\) (NOR2.*/\1/p' $(ECO2_RESULTS)/eco2.rpt)"; \
	[ $$(echo $$cells | wc -w) -eq 2 ] || { echo "FAIL eco2-images: no two gates in $(ECO2_RESULTS)/eco2.rpt"; exit 1; }; \
	$(call ORFS_RUN,flow/scripts/eco1_image.tcl,8_4_eco2_image) IMAGE_ODB=$(ECO2_RESULTS)/6_final.odb \
		IMAGE_FILE=$(FLOW_WORK)/jubbah_itp_eco2.png IMAGE_AREA=cells IMAGE_MARGIN=6 \
		IMAGE_CELLS="$$cells u_apb.u_request_sync.sync_*"

# cell density per region of the floorplan (north, south, channels, strips,
# gaps) on the newest database unless CHECK_DB names one
.PHONY: band-density
band-density:
	@test -n "$(CHECK_DB)" || { echo "FAIL band-density: no flow database in $(RESULTS)"; exit 1; }
	$(call ORFS_RUN,flow/scripts/band_density.tcl,8_5_band_density) DENSITY_DESIGN=$(CHECK_DB)

# picture of the routed hand-off design for the run records
.PHONY: routed-image
routed-image: $(VARIANT)
	$(call ORFS_RUN,flow/scripts/routed_image.tcl,8_3_routed_image$(VARIANT_SUFFIX)) \
		IMAGE_ODB=$(HANDOFF)/6_final.odb IMAGE_FILE=$(FLOW_WORK)/jubbah_itp_routed$(VARIANT_SUFFIX).png
