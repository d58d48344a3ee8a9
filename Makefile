# Zunyite-SFA: synthesis and layout into build/
# The tools that run each step are named in tools/ (tools/README.rst).

LANES ?= 4
THREADS ?= 8

TOP := zunyite_sfa
RTL_FILES ?= rtl/sfa_pkg.sv $(filter-out rtl/sfa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_FILES := constraints/common.sdc constraints/functional.sdc constraints/func.sdc constraints/bist.sdc constraints/shift.sdc

# ASAP7 views: slow corner for synthesis and placement
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS ?= RVT LVT SLVT
LIB_SLOW := $(foreach vt,$(VT_FLAVOURS),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
MACRO_LIB := $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
PNR_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* DHL* DLL*

SYNTH_DIR := build/synth
PNR_DIR := build/pnr
NETLIST := $(SYNTH_DIR)/$(TOP).v

export LANES THREADS TOP RTL_FILES SDC_FUNC PLATFORM_DIR TECH_LEF CELL_LEFS DONT_USE PNR_DONT_USE SYNTH_DIR PNR_DIR NETLIST
export LIB_SLOW MACRO_LIB

.PHONY: synth floorplan place clean

synth: $(NETLIST)
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/place.png $(foreach mode,func bist shift,$(PNR_DIR)/2_place_$(mode).rpt)

include tools/tools.mk

# picture of the placed layout
$(PNR_DIR)/place.png: $(PNR_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ openroad -exit -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR)

# floorplan and scan targets of the placed design, and a copy with a flipped macro that must fail
LEF_FILES := $(CELL_LEFS)
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PNR_DIR)/2_place.def
	python3 scripts/check_floorplan.py --def $< --chains $(PNR_DIR)/scan_chains.txt --lef $(LEF_FILES)

check-floorplan-bad: $(PNR_DIR)/2_place.def
	sed -E '0,/u_macro fakeram_256x128 \+ FIXED \( ([0-9]+) ([0-9]+) \) N ;/s//u_macro fakeram_256x128 + FIXED ( \1 \2 ) FS ;/' $< > $(PNR_DIR)/bad.def
	! python3 scripts/check_floorplan.py --def $(PNR_DIR)/bad.def --chains $(PNR_DIR)/scan_chains.txt --lef $(LEF_FILES)
