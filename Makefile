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
	$(MAKE) --no-print-directory handoff-check

# Read-back of the hand-off views against the routed layout: the abstract's pins and obstructions,
# the models' ports and their port timing against flat timing at each corner, and a wrapper that
# the timer and the layout tool load from the views. The flat timing and the link run are in
# tools/tools.mk. handoff-check-bad gives the check an abstract with one pin moved and a model
# with one port dropped, and passes only if each fails with its own FAIL line.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_PORTS := pix_in_data[0] core_clk pix_in_ready core_clk gyro_data[0] core_clk gyro_ready core_clk \
	ahb_hwdata[0] hclk ahb_hrdata[0] hclk pix_out_ready core_clk pix_out_data[0] core_clk \
	vid_in_data[0] core_clk vid_out_data[0] core_clk
HANDOFF_TOLERANCE ?= 5
HANDOFF_SHARE ?= 0.02
# a grade's period and the abstract of the release whose pins it keeps (grade/grade.mk)
HANDOFF_ARGS ?=
HANDOFF_MOVED_PIN := pix_in_data[7]
HANDOFF_DROPPED_PORT := gyro_ready
wrapper_libs = $(filter %_SEQ_RVT_$(1)_nldm_220123.lib,$(LIB_SLOW) $(LIB_FAST))
handoff_views = python3 scripts/check_handoff.py --lef $(1) --def $(PNR_DIR)/6_final.def --netlist $(HANDOFF_DIR)/$(TOP).v \
	--model $(foreach corner,slow fast,$(corner)=$(2)/$(TOP)_$(corner).lib) \
	--flat $(foreach corner,slow fast,$(corner)=$(HANDOFF_CHECK_DIR)/flat_$(corner).log) \
	--tolerance $(HANDOFF_TOLERANCE) --share $(HANDOFF_SHARE) $(HANDOFF_ARGS)
export HANDOFF_PORTS

.PHONY: handoff-check handoff-check-bad handoff-wrapper

handoff-check: $(foreach corner,slow fast,$(HANDOFF_CHECK_DIR)/flat_$(corner).log) handoff-wrapper
	@$(call handoff_views,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_DIR)) > $(HANDOFF_CHECK_DIR)/views.log 2>&1; \
		$(call check_verdict,$(HANDOFF_CHECK_DIR)/views.log,handoff views)

# the timer on the wrapper at each corner, and the layout tool linking it
handoff-wrapper: $(HANDOFF_CHECK_DIR)/wrapper_link.log
	@result=0; for corner in slow fast; do \
		CORNER=$$corner MODEL=$(HANDOFF_DIR)/$(TOP)_$$corner.lib \
		WRAPPER_LIBS="$$(test $$corner = slow && echo '$(call wrapper_libs,SS)' || echo '$(call wrapper_libs,FF)')" \
		sta -no_splash -exit tests/handoff/wrapper_timing.tcl > $(HANDOFF_CHECK_DIR)/wrapper_$$corner.log 2>&1 || result=1; \
		grep -E '^(PASS|FAIL) |^wrapper ' $(HANDOFF_CHECK_DIR)/wrapper_$$corner.log || { echo "FAIL wrapper $$corner: no verdict"; result=1; }; \
		done; grep -E '^(PASS|FAIL) ' $< || result=1; exit $$result

handoff-check-bad: $(foreach corner,slow fast,$(HANDOFF_CHECK_DIR)/flat_$(corner).log)
	@mkdir -p $(HANDOFF_CHECK_DIR)/moved $(HANDOFF_CHECK_DIR)/dropped
	@awk -v pin='$(HANDOFF_MOVED_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
		inside && $$1 == "RECT" { $$3 += 0.240; $$5 += 0.240; inside = 0 } { print }' \
		$(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_CHECK_DIR)/moved/$(TOP).lef
	@! cmp -s $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_CHECK_DIR)/moved/$(TOP).lef
	@$(call handoff_views,$(HANDOFF_CHECK_DIR)/moved/$(TOP).lef,$(HANDOFF_DIR)) > $(HANDOFF_CHECK_DIR)/moved.log 2>&1; \
		status=$$?; grep '^FAIL' $(HANDOFF_CHECK_DIR)/moved.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL abstract pin shapes match the layout' $(HANDOFF_CHECK_DIR)/moved.log; then \
		echo "PASS $@: the check failed on the moved pin"; else echo "FAIL $@: the check did not fail on the moved pin"; exit 1; fi
	@cp $(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_CHECK_DIR)/dropped/
	@awk -v port='pin("$(HANDOFF_DROPPED_PORT)")' 'index($$0, port) == 5 { skip = 1; depth = 0 } \
		skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
		$(HANDOFF_DIR)/$(TOP)_slow.lib > $(HANDOFF_CHECK_DIR)/dropped/$(TOP)_slow.lib
	@! cmp -s $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_CHECK_DIR)/dropped/$(TOP)_slow.lib
	@$(call handoff_views,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_CHECK_DIR)/dropped) > $(HANDOFF_CHECK_DIR)/dropped.log 2>&1; \
		status=$$?; grep '^FAIL' $(HANDOFF_CHECK_DIR)/dropped.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL slow model ports match the netlist' $(HANDOFF_CHECK_DIR)/dropped.log; then \
		echo "PASS $@: the check failed on the dropped port"; else echo "FAIL $@: the check did not fail on the dropped port"; exit 1; fi

include tools/tools.mk
include tools/equiv.mk
include scripts/checks.mk
include tools/units.mk
include tests/formal/formal.mk
include tests/port_traces.mk
include eco/eco.mk
include eco2/eco2.mk
include scripts/eco_checks.mk
include scripts/paths.mk
include grade/grade.mk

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

# floorplan and scan targets of the placed design, and copies with a flipped macro and with two
# swapped pins that must fail
LEF_FILES := $(CELL_LEFS)
SWAPPED_PINS := pix_in_data[7] pix_in_data[8]
.PHONY: check-floorplan check-floorplan-bad check-floorplan-order-bad
check-floorplan: $(PNR_DIR)/2_place.def
	python3 scripts/check_floorplan.py --def $< --chains $(PNR_DIR)/scan_chains.txt --lef $(LEF_FILES)

check-floorplan-bad: $(PNR_DIR)/2_place.def check-floorplan-order-bad
	sed -E '0,/u_macro fakeram_256x128 \+ FIXED \( ([0-9]+) ([0-9]+) \) N ;/s//u_macro fakeram_256x128 + FIXED ( \1 \2 ) FS ;/' $< > $(PNR_DIR)/bad.def
	! python3 scripts/check_floorplan.py --def $(PNR_DIR)/bad.def --chains $(PNR_DIR)/scan_chains.txt --lef $(LEF_FILES)

check-floorplan-order-bad: $(PNR_DIR)/2_place.def
	awk -v first='$(word 1,$(SWAPPED_PINS))' -v second='$(word 2,$(SWAPPED_PINS))' \
		'/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { name = $$2 } \
		{ placed = pins && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") } NR == FNR { if (placed) at[name] = $$0; next } \
		placed && name == first { $$0 = at[second] } placed && name == second { $$0 = at[first] } { print }' \
		$< $< > $(PNR_DIR)/swapped.def
	! cmp -s $< $(PNR_DIR)/swapped.def
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/swapped.def --chains $(PNR_DIR)/scan_chains.txt --lef $(LEF_FILES) \
		> $(PNR_DIR)/swapped.log 2>&1; status=$$?; grep '^FAIL' $(PNR_DIR)/swapped.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL west pins in the specification's order" $(PNR_DIR)/swapped.log; then \
		echo "PASS $@: the check failed on the swapped pins"; else echo "FAIL $@: the check did not fail"; exit 1; fi

# ---------------------------------------------------------------------------------------------
# Continuous integration: the README's test command. The function sign-off and the flow run side by
# side. The flow's own stages stop on unconstrained endpoints, constraints that match nothing, illegal
# macros, router DRC faults, opens, loose supplies and negative slack. Equivalence, the project's own
# checks and the stages' stops on damaged inputs then run side by side; the sign-off command's layout
# groups stay in `make signoff`.
SIGNOFF_CONFIG := signoff/zunyite_sfa.toml
SIGNOFF_JOBS ?= 4
CI_DIR := build/ci

# The function group, release 1.1's flow and the 1.5 GHz grade's flow run side by side on the 15
# cores: five jobs, four threads and six threads.
CI_FUNCTION_JOBS ?= 5
CI_FLOW_THREADS ?= 4
CI_GRADE_THREADS ?= 6

.PHONY: ci ci-model ci-function ci-flow ci-grade-flow ci-early ci-equiv ci-checks ci-grade

# The patched sources come first, alone: the three jobs below each make them in their own make,
# and two of those at once once emptied a folder under the other's copy.
ci:
	$(MAKE) --no-print-directory -j 1 eco-sources eco2-sources grade-sources
	$(MAKE) --no-print-directory -j 3 ci-function ci-flow ci-grade-flow
	$(MAKE) --no-print-directory -j 4 ci-model units formal formal-bad eco-formal eco-formal-bad grade-formal ci-early check-floorplan check-floorplan-bad eco-proof-case
	$(MAKE) --no-print-directory -j 4 ci-equiv ci-checks stage-checks-bad ci-grade
	@echo "ci: all steps passed"

# the model's self-checks, and the bench's vectors generated again unchanged
ci-model:
	python3 model/test_sfa_model.py
	python3 model/make_cases.py > build/make_cases.log
	git diff --exit-code --stat -- tests/cases

# bench, coverage and mutants on the RTL, with the locked limits compared, the bench on release 1.3's
# patched RTL, and the grade's generated constraints made again unchanged
ci-function: eco2-sources grade-sources
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only lock,design,bench --out build/signoff/ci_function_eco2
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only lock,design --out build/signoff/ci_function_1500
	$(MAKE) --no-print-directory grade-constraints-check

# the flow at full size through detailed routing, the final database and GDS, with the placement and
# routed timing reports of every mode, then the ECO of release 1.1 on it and the ECO of release 1.3 on
# that, with the same stops
ci-flow:
	$(MAKE) --no-print-directory -j 1 THREADS=$(CI_FLOW_THREADS) place route final gds
	$(MAKE) --no-print-directory -j 1 THREADS=$(CI_FLOW_THREADS) eco-final
	$(MAKE) --no-print-directory -j 1 THREADS=$(CI_FLOW_THREADS) eco2-final

# the 1.5 GHz grade from its synthesis to its final database and GDS, with the same stops
ci-grade-flow:
	$(MAKE) --no-print-directory -j 1 THREADS=$(CI_GRADE_THREADS) grade-layout

# the grade's equivalence proofs; its own checks run in make signoff
ci-grade:
	$(MAKE) --no-print-directory -j 1 grade-equiv

# constraints and taps of the placed design in every mode
ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PNR_DIR)/2_place.def --out build/signoff/ci_early

# the synthesized netlist against the RTL, and the flow's last netlist against the synthesized one
ci-equiv:
	$(MAKE) --no-print-directory -j 1 equiv-synth
	$(MAKE) --no-print-directory -j 1 equiv-layout EQUIV_STAGE=6_final
	$(MAKE) --no-print-directory -j 1 eco-equiv
	$(call own_check_or_listed,eco2-equiv)

# $(call own_check_or_listed,TARGET): an own check that may fail only while signoff/pending lists it
# under its target's name (a key without a colon). It always runs; a listed check that passes fails
# too, since its row must then go.
own_check_or_listed = if $(MAKE) --no-print-directory -j 1 $(1); then \
	if grep -q '^$(1)[[:space:]]' signoff/pending; then echo "FAIL $(1) passed but signoff/pending still lists it"; exit 1; fi; \
	elif grep -q '^$(1)[[:space:]]' signoff/pending; then echo "LISTED $(1) failed, as signoff/pending lists it"; \
	else echo "FAIL $(1)"; exit 1; fi

# the project's own checks on the routed design, and each once on a damaged input
ci-checks:
	$(MAKE) --no-print-directory -j 1 checks CHECK_STAGE=6_final
	$(MAKE) --no-print-directory -j 1 checks-bad CHECK_STAGE=6_final

# Stops of the layout stages (flow/stage_checks.tcl), run again by their stage scripts on a saved
# layout, and each once on a damaged copy, where it must stop its stage with its own FAIL line.
# Copies go to STAGE_DIR; the saved layout is only read.
STAGE_LAYOUT ?= $(PNR_DIR)
STAGE_DIR ?= $(CI_DIR)/stages
STAGE_INPUT := $(abspath $(STAGE_LAYOUT))
STAGE_BAD := stage-sdc-bad stage-constrained-bad stage-macros-bad stage-drc-bad stage-routing-bad stage-supplies-bad \
	stage-slack-bad

# $(call stage_expect_failure,LOG,WHAT): the stage exited non-zero with the line FAIL WHAT
stage_expect_failure = status=$$?; grep -E '^(PASS|FAIL) ' $(1); if [ $$status -ne 0 ] && grep -q '^FAIL $(2)' $(1); then \
	echo "PASS $@: the stage stopped on the damaged input"; else echo "FAIL $@: the stage did not stop"; exit 1; fi

# $(call stage_run,DIR,SCRIPT,LOG): a stage script on the layout in DIR, which holds 5_route.odb and
# 5_route_drc.rpt for the route and final stages
stage_run = PNR_DIR=$(abspath $(1)) /usr/bin/time -f 'wall %e s' $(CHECK_PNR) $(2) > $(3) 2>&1

.PHONY: stage-checks stage-checks-bad $(STAGE_BAD)

stage-checks:
	@mkdir -p $(STAGE_DIR)/good
	@ln -sf $(STAGE_INPUT)/5_route.odb $(STAGE_INPUT)/5_route_drc.rpt $(STAGE_DIR)/good/
	@result=0; for mode in $(MODES); do \
		STAGE_ODB=$(STAGE_INPUT)/2_place.odb MODE_SDC=constraints/$$mode.sdc REPORT=$(STAGE_DIR)/good/2_place_$$mode.rpt \
			$(call stage_run,$(STAGE_DIR)/good,flow/report.tcl,$(STAGE_DIR)/good/2_place_$$mode.log) || result=1; \
		grep -E '^(PASS|FAIL) |^wall' $(STAGE_DIR)/good/2_place_$$mode.log; done; \
	$(call stage_run,$(STAGE_DIR)/good,flow/final.tcl,$(STAGE_DIR)/good/6_final.log) || result=1; \
	grep -E '^(PASS|FAIL) |^wall' $(STAGE_DIR)/good/6_final.log; \
	for mode in $(MODES); do \
		STAGE_ODB=$(STAGE_INPUT)/5_route.odb MODE=$$mode REPORT=$(STAGE_DIR)/good/5_route_$$mode.rpt \
			$(call stage_run,$(STAGE_DIR)/good,flow/extracted_report.tcl,$(STAGE_DIR)/good/5_route_$$mode.log) || result=1; \
		grep -E '^(PASS|FAIL) |^wall' $(STAGE_DIR)/good/5_route_$$mode.log; done; \
	exit $$result

stage-checks-bad: $(STAGE_BAD)

# a false path to a pin that does not exist
stage-sdc-bad:
	@mkdir -p $(STAGE_DIR)/sdc
	@{ cat constraints/func.sdc; echo 'set_false_path -to [get_pins u_regs/missing_q/D]'; } > $(STAGE_DIR)/sdc/func.sdc
	@STAGE_ODB=$(STAGE_INPUT)/2_place.odb MODE_SDC=$(STAGE_DIR)/sdc/func.sdc REPORT=$(STAGE_DIR)/sdc/2_place_func.rpt \
		$(call stage_run,$(STAGE_DIR)/sdc,flow/report.tcl,$(STAGE_DIR)/sdc/report.log); \
		$(call stage_expect_failure,$(STAGE_DIR)/sdc/report.log,sdc func)

# the video inputs without their input delay
stage-constrained-bad:
	@mkdir -p $(STAGE_DIR)/constrained
	@grep -v '^set_input_delay .* $$video_inputs$$' constraints/functional.sdc > $(STAGE_DIR)/constrained/functional.sdc
	@! cmp -s constraints/functional.sdc $(STAGE_DIR)/constrained/functional.sdc
	@sed 's#constraints/functional.sdc#$(STAGE_DIR)/constrained/functional.sdc#' constraints/func.sdc > $(STAGE_DIR)/constrained/func.sdc
	@STAGE_ODB=$(STAGE_INPUT)/2_place.odb MODE_SDC=$(STAGE_DIR)/constrained/func.sdc REPORT=$(STAGE_DIR)/constrained/2_place_func.rpt \
		$(call stage_run,$(STAGE_DIR)/constrained,flow/report.tcl,$(STAGE_DIR)/constrained/report.log); \
		$(call stage_expect_failure,$(STAGE_DIR)/constrained/report.log,constrained func)

# one macro moved onto its neighbour
stage-macros-bad:
	@mkdir -p $(STAGE_DIR)/macros
	@DAMAGE=macro DAMAGE_IN=$(STAGE_INPUT)/2_place.odb DAMAGE_OUT=$(STAGE_DIR)/macros/2_place.odb \
		$(CHECK_PNR) scripts/damage_layout.tcl > $(STAGE_DIR)/macros/damage.log 2>&1 || { tail -5 $(STAGE_DIR)/macros/damage.log; exit 1; }
	@STAGE_ODB=$(STAGE_DIR)/macros/2_place.odb MODE_SDC=constraints/func.sdc REPORT=$(STAGE_DIR)/macros/2_place_func.rpt \
		$(call stage_run,$(STAGE_DIR)/macros,flow/report.tcl,$(STAGE_DIR)/macros/report.log); \
		$(call stage_expect_failure,$(STAGE_DIR)/macros/report.log,macros)

# a router report with one short
stage-drc-bad:
	@mkdir -p $(STAGE_DIR)/drc
	@ln -sf $(STAGE_INPUT)/5_route.odb $(STAGE_DIR)/drc/
	@rm -f $(STAGE_DIR)/drc/5_route_drc.rpt
	@printf 'violation type: Short\n\tsrcs: net:_000001_ net:_000002_\n\tbbox = ( 10.0000, 10.0000 ) - ( 10.0180, 10.0180 ) on Layer M2\n' \
		> $(STAGE_DIR)/drc/5_route_drc.rpt
	@$(call stage_run,$(STAGE_DIR)/drc,flow/final.tcl,$(STAGE_DIR)/drc/6_final.log); \
		$(call stage_expect_failure,$(STAGE_DIR)/drc/6_final.log,router DRC)

# the wire of one signal net removed
stage-routing-bad:
	@mkdir -p $(STAGE_DIR)/routing
	@DAMAGE=wire DAMAGE_IN=$(STAGE_INPUT)/5_route.odb DAMAGE_OUT=$(STAGE_DIR)/routing/5_route.odb \
		$(CHECK_PNR) scripts/damage_layout.tcl > $(STAGE_DIR)/routing/damage.log 2>&1 || { tail -5 $(STAGE_DIR)/routing/damage.log; exit 1; }
	@ln -sf $(STAGE_INPUT)/5_route_drc.rpt $(STAGE_DIR)/routing/
	@$(call stage_run,$(STAGE_DIR)/routing,flow/final.tcl,$(STAGE_DIR)/routing/6_final.log); \
		$(call stage_expect_failure,$(STAGE_DIR)/routing/6_final.log,routing)

# one cell's VSS pin off its net
stage-supplies-bad:
	@mkdir -p $(STAGE_DIR)/supplies
	@DAMAGE=supply DAMAGE_IN=$(STAGE_INPUT)/5_route.odb DAMAGE_OUT=$(STAGE_DIR)/supplies/5_route.odb \
		$(CHECK_PNR) scripts/damage_layout.tcl > $(STAGE_DIR)/supplies/damage.log 2>&1 || { tail -5 $(STAGE_DIR)/supplies/damage.log; exit 1; }
	@ln -sf $(STAGE_INPUT)/5_route_drc.rpt $(STAGE_DIR)/supplies/
	@$(call stage_run,$(STAGE_DIR)/supplies,flow/final.tcl,$(STAGE_DIR)/supplies/6_final.log); \
		$(call stage_expect_failure,$(STAGE_DIR)/supplies/6_final.log,supplies)

# The BIST mode with core_clk cut to 600 ps. The stage reads constraints/MODE.sdc from where it runs,
# so it runs in a folder of its own with copies of the constraints.
stage-slack-bad:
	@rm -rf $(STAGE_DIR)/slack/constraints
	@mkdir -p $(STAGE_DIR)/slack/constraints
	@cp constraints/*.sdc $(STAGE_DIR)/slack/constraints/
	@sed 's/^set core_period .*/set core_period 600.0/' constraints/functional.sdc > $(STAGE_DIR)/slack/constraints/bist_cut.sdc
	@sed 's#constraints/functional.sdc#constraints/bist_cut.sdc#' constraints/bist.sdc > $(STAGE_DIR)/slack/constraints/bist.sdc
	@grep -q '^set core_period 600.0$$' $(STAGE_DIR)/slack/constraints/bist_cut.sdc
	@ln -sfn $(CURDIR)/flow $(STAGE_DIR)/slack/flow
	@ln -sfn $(CURDIR)/signoff $(STAGE_DIR)/slack/signoff
	@ln -sf $(STAGE_INPUT)/5_route.odb $(STAGE_INPUT)/5_route_drc.rpt $(STAGE_DIR)/slack/
	@cd $(STAGE_DIR)/slack && $(call stage_run,$(STAGE_DIR)/slack,flow/final.tcl,6_final.log); \
		$(call stage_expect_failure,6_final.log,slack setup/bist)

# The whole sign-off of release 1.3: release 1.0's stages to GDS, the ECO of release 1.1 on its routed
# database, the ECO of release 1.3 on that, the latter's GDS and hand-off views, the sign-off command on
# its configuration in every mode and group, then the project's own checks on its layout and its
# equivalence proof. It runs outside CI. With no arguments it applies the release bars: nothing may
# stand open, and the figures are compared with runs/signoff.csv. SIGNOFF_ARGS=--record writes that
# record. signoff-1.1 signs off release 1.1 on its own layout, signoff-1.0 release 1.0 on build/pnr,
# and signoff-1500 the 1.5 GHz grade.
SIGNOFF_ARGS ?= --release
SIGNOFF_RUN_JOBS ?= 8
ECO_SIGNOFF_CONFIG := signoff/zunyite_sfa_eco1.toml
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.3 signoff-1500
signoff: signoff-1.3

signoff-1.3: final gds eco2-sources eco2-handoff
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco2-checks
	$(MAKE) --no-print-directory eco2-equiv

signoff-1.1: final gds eco-sources eco-handoff
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-equiv

# The 1.5 GHz grade alone: its layout, views and pin comparison with release 1.1, whose views it
# therefore builds too, the sign-off command on the grade's configuration, then the project's own
# checks on the grade's layout and its equivalence proofs.
signoff-1500: grade-views eco2-sources
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory grade-own-checks
	$(MAKE) --no-print-directory grade-equiv
	$(MAKE) --no-print-directory grade-pins-bad

signoff-1.0: final gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory checks CHECK_STAGE=6_final
	$(MAKE) --no-print-directory equiv-layout EQUIV_STAGE=6_final

# The README's picture, made from the routed layout's and reduced for the repository
doc/layout.png: $(PNR_DIR)/final.png
	convert $< -resize 640x -colors 64 $@

# the same for release 1.1's layout, after the ECO
doc/layout_eco1.png: $(ECO_PNR_DIR)/final.png
	convert $< -resize 640x -colors 64 $@

# the same for release 1.3's layout, after its ECO
doc/layout_eco2.png: $(ECO2_PNR_DIR)/final.png
	convert $< -resize 640x -colors 64 $@

# the same for the 1.5 GHz grade's layout
doc/layout_1500.png: $(GRADE_DIR)/pnr/final.png
	convert $< -resize 640x -colors 64 $@
