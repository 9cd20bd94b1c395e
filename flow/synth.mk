SYNTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, LVT, with the RVT flops for the clock gate cell
SYNTH_LIB_FILES := \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SYNTH_MACRO_LIB_FILES := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must come out as DFFHQN
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# the RTL gates use the RVT cell, so the inferred ones match it
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_TIE_HI := TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LO := TIELOx1_ASAP7_75t_L L
SYNTH_ABC_DRIVER := BUFx2_ASAP7_75t_L
SYNTH_ABC_LOAD_FF := 3.898

# Synthesis maps to LVT alone. SLVT is loaded in the flow as the second
# flavour, so it enters only where timing repair swaps a cell.
FLOW_VT := LVT SLVT

# chains for the stitch hook
SCAN_CHAINS := 8

# a speed grade sets its own folder, period and design file first
SYNTH_DIR ?= build/synth
SYNTH_PERIOD_PS ?= 1176
SYNTH_DESIGN ?= design.json
SYNTH_NETLIST := $(SYNTH_DIR)/jubbah_itp.synth.v
SYNTH_REPORT := $(SYNTH_DIR)/jubbah_itp.synth.rpt
SYNTH_RTL := $(SYNTH_ROOT)/$(SYNTH_DESIGN) $(addprefix $(SYNTH_ROOT)/,$(shell cd $(SYNTH_ROOT) && \
	python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))'))

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_ROOT)/flow/synth.tcl $(SYNTH_ROOT)/flow/synth.mk
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIB_FILES="$(SYNTH_MACRO_LIB_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	SYNTH_TIE_HI="$(SYNTH_TIE_HI)" SYNTH_TIE_LO="$(SYNTH_TIE_LO)" \
	SYNTH_ABC_DRIVER="$(SYNTH_ABC_DRIVER)" SYNTH_ABC_LOAD_FF="$(SYNTH_ABC_LOAD_FF)" \
	SYNTH_PERIOD_PS="$(SYNTH_PERIOD_PS)" SYNTH_DESIGN="$(SYNTH_DESIGN)" \
	SYNTH_DIR="$(SYNTH_DIR)" SYNTH_NETLIST="$(SYNTH_NETLIST)" SYNTH_REPORT="$(SYNTH_REPORT)" \
	TMPDIR=/tmp yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
