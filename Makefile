# Zunyite-SFA: synthesis and layout into build/
# The tools that run each step are named in tools/ (tools/README.rst).

LANES ?= 4
THREADS ?= 8

TOP := zunyite_sfa
RTL_FILES ?= rtl/sfa_pkg.sv $(filter-out rtl/sfa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_FILES := constraints/common.sdc constraints/functional.sdc constraints/func.sdc constraints/bist.sdc constraints/shift.sdc

# ASAP7 views: slow corner for synthesis and placement, fast corner too from the clock tree on
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS ?= RVT LVT SLVT
LIB_SLOW := $(foreach vt,$(VT_FLAVOURS),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
LIB_FAST := $(foreach vt,$(VT_FLAVOURS),$(foreach group,AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	OA_$(vt)_FF_nldm_211120.lib.gz SIMPLE_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
MACRO_LIB := $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
PNR_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* DHL* DLL*

SYNTH_DIR := build/synth
PNR_DIR := build/pnr
HANDOFF_DIR := build/handoff
NETLIST := $(SYNTH_DIR)/$(TOP).v

export LANES THREADS TOP RTL_FILES SDC_FUNC PLATFORM_DIR TECH_LEF CELL_LEFS DONT_USE PNR_DONT_USE SYNTH_DIR PNR_DIR HANDOFF_DIR NETLIST
export LIB_SLOW LIB_FAST MACRO_LIB

MODES := func bist shift
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: synth floorplan place cts groute route final gds handoff all clean

all: final gds

synth: $(NETLIST)
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/place.png $(foreach mode,$(MODES),$(PNR_DIR)/2_place_$(mode).rpt)
cts: $(PNR_DIR)/3_cts.odb
groute: $(PNR_DIR)/4_global.odb
route: $(PNR_DIR)/5_route.odb $(foreach mode,$(MODES),$(PNR_DIR)/5_route_$(mode).rpt)
final: $(PNR_DIR)/6_final.odb $(PNR_DIR)/final.png
gds: $(PNR_DIR)/6_final.gds
handoff: $(PNR_DIR)/6_final.gds $(foreach corner,slow fast,$(HANDOFF_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_DIR)/$(TOP).lef
	cp $(PNR_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(PNR_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	for corner in slow fast; do cp $(PNR_DIR)/6_final.spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; done
	for mode in $(MODES); do cp $(PNR_DIR)/6_final_$$mode.sdc $(HANDOFF_DIR)/$(TOP)_$$mode.sdc; done
	cp $(PNR_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan_chains.txt

include tools/tools.mk
include tools/equiv.mk
include scripts/checks.mk
include tools/units.mk

# picture of the placed layout
$(PNR_DIR)/place.png: $(PNR_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ openroad -exit -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

# routed layout: picture and GDS, the cells from the kit's GDS and fakeram_256x128 a black box
$(PNR_DIR)/final.png: $(PNR_DIR)/6_final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ openroad -exit -no_splash flow/route_picture.tcl > $(PNR_DIR)/final_picture.log 2>&1

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) \
		--gds $(CELL_GDS) --black-box fakeram_256x128 --top $(TOP) --out $@ > $(PNR_DIR)/6_gds.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(HANDOFF_DIR)

# floorplan and scan targets of the placed design, and a copy with a flipped macro that must fail
LEF_FILES := $(CELL_LEFS)
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PNR_DIR)/2_place.def
	python3 scripts/check_floorplan.py --def $< --chains $(PNR_DIR)/scan_chains.txt --lef $(LEF_FILES)

check-floorplan-bad: $(PNR_DIR)/2_place.def
	sed -E '0,/u_macro fakeram_256x128 \+ FIXED \( ([0-9]+) ([0-9]+) \) N ;/s//u_macro fakeram_256x128 + FIXED ( \1 \2 ) FS ;/' $< > $(PNR_DIR)/bad.def
	! python3 scripts/check_floorplan.py --def $(PNR_DIR)/bad.def --chains $(PNR_DIR)/scan_chains.txt --lef $(LEF_FILES)

# ---------------------------------------------------------------------------------------------
# Continuous integration: the README's test command. The function sign-off and the flow run side by
# side; the layout checks, equivalence and the project's own checks follow on the routed design,
# also side by side.
SIGNOFF_CONFIG := signoff/zunyite_sfa.toml
SIGNOFF_JOBS ?= 4
CI_DIR := build/ci

# Beside the flow's eight threads the function group takes seven jobs, and the layout group six, so
# that the six timing runs (three modes at two corners) go side by side.
CI_FUNCTION_JOBS ?= 7
CI_LAYOUT_JOBS ?= 6

.PHONY: ci ci-model ci-function ci-flow ci-early ci-layout ci-equiv ci-checks

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	$(MAKE) --no-print-directory -j 4 ci-model units ci-early check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory -j 3 ci-layout ci-equiv ci-checks
	@echo "ci: all steps passed"

# the model's self-checks, and the bench's vectors generated again unchanged
ci-model:
	python3 model/test_sfa_model.py
	python3 model/make_cases.py > build/make_cases.log
	git diff --exit-code --stat -- tests/cases

# bench, coverage and mutants on the RTL, with the locked limits compared
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# the flow at full size through detailed routing, the final database and GDS
ci-flow:
	$(MAKE) --no-print-directory -j 1 THREADS=$(THREADS) final gds

# constraints and taps of the placed design in every mode
ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PNR_DIR)/2_place.def --out build/signoff/ci_early

# the routed design: legal placement and macros, whole supplies, routing without DRC faults or opens,
# and slack in every mode at both corners, where only rows of signoff/pending may fail
ci-layout:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_LAYOUT_JOBS) --only placement,macros,grid,routing,antenna,slack --out build/signoff/ci_layout

# the synthesized netlist against the RTL, and the flow's last netlist against the synthesized one
ci-equiv:
	$(MAKE) --no-print-directory -j 1 equiv-synth
	$(MAKE) --no-print-directory -j 1 equiv-layout EQUIV_STAGE=6_final

# the project's own checks on the routed design, and each once on a damaged input
ci-checks:
	$(MAKE) --no-print-directory -j 1 checks CHECK_STAGE=6_final
	$(MAKE) --no-print-directory -j 1 checks-bad CHECK_STAGE=6_final

# The whole sign-off: every stage to GDS and the hand-off views, the sign-off command in every mode
# and group, then the project's own checks on the routed design. It runs outside CI.
.PHONY: signoff
signoff: final gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record
	$(MAKE) --no-print-directory checks CHECK_STAGE=6_final
	$(MAKE) --no-print-directory equiv-layout EQUIV_STAGE=6_final

# The README's picture, made from the routed layout's and reduced for the repository
doc/layout.png: $(PNR_DIR)/final.png
	convert $< -resize 640x -colors 64 $@
