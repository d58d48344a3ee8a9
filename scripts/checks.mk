# Checks of the netlist and layout that sign-off does not make

include tools/checks_sim.mk

CHECKS_DIR := build/checks
CHECKS_BAD_DIR := $(CHECKS_DIR)/bad
CHECK_THREADS ?= 4

# what is checked: the placed design for now, 6_final later, in the layout of CHECK_LAYOUT
CHECK_STAGE ?= 2_place
CHECK_LAYOUT ?= $(PNR_DIR)
CHECK_ODB ?= $(CHECK_LAYOUT)/$(CHECK_STAGE).odb
CHECK_DEF ?= $(CHECK_LAYOUT)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(CHECKS_DIR)/$(CHECK_STAGE).v
CHECK_TAG ?= $(CHECK_STAGE)
SCAN_CHAINS ?= $(CHECK_LAYOUT)/scan_chains.txt
FLOORPLAN_DEF ?= $(CHECK_LAYOUT)/1_floorplan.def
VT_DESIGN ?= $(CHECK_DEF)
CLOCK_ODB ?= $(CHECK_LAYOUT)/3_cts.odb
CLOCK_SDC ?= constraints/func.sdc
CLOCK_SPEF ?=
CLOCK_REPORT ?= $(CHECKS_DIR)/$(basename $(notdir $(CLOCK_ODB)))_clocks.rpt
CLOCK_LOG ?= $(CHECKS_DIR)/$(basename $(notdir $(CLOCK_ODB)))_clocks.log
CLOCK_BAD_ODB ?= $(CHECK_LAYOUT)/2_place.odb

# limits
SCAN_CHAIN_COUNT ?= 16
SCAN_BALANCE ?= 0.10
SLVT_LIMIT ?= 0.25
UTILIZATION_TARGET ?= 0.62
UTILIZATION_TOLERANCE ?= 0.02
CLOCK_SKEW_LIMIT ?=
CLOCK_PORT_LIMIT ?=
CLOCK_GATING_LANES ?= 0.94
CLOCK_GATING_GATHER ?= 0.67
CLOCK_GATING_ROWBUF ?= 0.72

# BIST fault run: one cell stuck at 1 in macro BIST_FAULT_MACRO (4 * row bank + column bank)
BIST_FAULT_MACRO ?= 22
BIST_FAULT_ADDR ?= 77
BIST_FAULT_BIT ?= 40
BIST_FAULT_EXPECT ?= $(shell printf '%08x' $$((1 << $(BIST_FAULT_MACRO))))

# BIST_DIAG exists from release 1.1 on. Where BIST_DIAG_EXPECT is set, the clean run must read 0 there and
# the fault run that value, and two more fault runs find their first failure later in the run. Release
# 1.0 leaves it empty, so its runs stay as they were.
BIST_DIAG_EXPECT ?=

# First failing reads by the March C- of the specification (Memory BIST), in the fields of BIST_DIAG
# (Registers, Diagnosis). The elements are issued as 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
# 4 down r1 w0, 5 r0, first on the solid background (0 is all zeros) and then on the checkerboard
# (0 is 0xAAAA... at even addresses and 0x5555... at odd ones, so bit i of address a is 1 where i + a
# is odd). WORD is the planted address as issued, also while counting down.
#   stuck1  Element 0 writes 0 but the cell holds 1, so the first read of the cell, r0 of element 1 on
#           the solid background, fails: ELEMENT 1, BACKGROUND 0. Macro 22, word 77, bit 40 give
#           8116284d. The cell fails again in later elements, which must leave BIST_DIAG as it is.
#   fall    The cell takes 0 in element 0 and 1 in element 1, so the reads of elements 1 and 2 pass.
#           It keeps its 1 when element 2 writes 0, and r0 of element 3, counting down, fails:
#           ELEMENT 3, BACKGROUND 0, 8316284d.
#   bridge  Solid writes give both bits the same value, so the whole solid pass reads right. The
#           checkerboard gives them opposite values, element 0 leaves both at 0, and r0 of element 1
#           fails on the one that should read 1, bit 40 at address 77: ELEMENT 1, BACKGROUND 1, 8916284d.
# $(call bist_diag,BACKGROUND,ELEMENT,BIT) gives VALID, BACKGROUND, ELEMENT, MACRO, BIT and WORD in hex.
bist_diag = $(shell printf '%08x' $$(( (1 << 31) | ($(1) << 27) | ($(2) << 24) | ($(BIST_FAULT_MACRO) << 16) \
	| (($(3)) << 8) | $(BIST_FAULT_ADDR) )))
BIST_DIAG_STUCK1 = $(call bist_diag,0,1,$(BIST_FAULT_BIT))
BIST_DIAG_FALL = $(call bist_diag,0,3,$(BIST_FAULT_BIT))
BIST_DIAG_BRIDGE = $(call bist_diag,1,1,$(BIST_FAULT_BIT) + 1 - ($(BIST_FAULT_ADDR) + $(BIST_FAULT_BIT)) % 2)

# control outputs after reset: seeds of the random start states, and bench options
XPROP_SEEDS ?= 1 2 3
XPROP_PLUSARGS ?=
XPROP_RTL ?= $(RTL_FILES)
XPROP_BAD_SOURCE ?= rtl/sfa_mbist.sv

CHECK_GATE_MODELS := $(CHECKS_DIR)/cells.v sim/ICGx1_ASAP7_75t_R.sv
CHECK_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_PENDING=/dev/null
CHECK_LEFS = $(CELL_LEFS)
CHECK_LOG = $(CHECKS_DIR)/$(CHECK_TAG)

# Passes on exit status 0 with a PASS line in the log, and prints the verdict line in any case. A miss
# passes only where signoff/pending lists the target by name; the runs on damaged inputs list nothing.
CHECK_PENDING ?= signoff/pending
check_verdict = status=$$?; grep -E '^(PASS|FAIL) ' $(1) || echo "FAIL $(2): no verdict, see $(1)"; \
	test $$status -eq 0 && grep -q '^PASS ' $(1) || { echo "last lines of $(1):"; tail -n 12 $(1); \
	if grep -q '^$@[[:space:]]' $(CHECK_PENDING) 2>/dev/null; then echo "PENDING $@: the miss is listed in $(CHECK_PENDING)"; \
	else false; fi; }

# After a run of a check on a damaged input: passes only if that run failed with the check's own FAIL line.
check_expect_failure = status=$$?; cat $(1); if [ $$status -ne 0 ] && grep -q '^FAIL $(2)' $(1); then \
	echo "PASS $@: the check failed on the damaged input"; else echo "FAIL $@: the check did not fail"; exit 1; fi

.PHONY: checks checks-bad check-scan-shift check-scan-chains check-xprop check-bist-gates check-bist-clean \
	check-bist-fault check-bist-fall check-bist-bridge check-read-path check-macro-inputs check-clock-gating \
	check-vt-share check-utilization check-clocks check-scan-shift-bad check-scan-chains-bad check-xprop-bad \
	check-bist-gates-bad check-bist-diag-bad check-read-path-bad check-macro-inputs-bad check-clock-gating-bad \
	check-vt-share-bad check-utilization-bad check-clocks-bad

checks: check-scan-shift check-scan-chains check-xprop check-bist-gates check-read-path check-macro-inputs \
	check-vt-share check-utilization check-clocks check-clock-gating

checks-bad: check-scan-shift-bad check-scan-chains-bad check-xprop-bad check-bist-gates-bad check-read-path-bad \
	check-macro-inputs-bad check-clock-gating-bad check-vt-share-bad check-utilization-bad check-clocks-bad \
	$(if $(BIST_DIAG_EXPECT),check-bist-diag-bad)

# The checks take the layout as it stands and never rebuild a stage of the flow, so files of build/pnr
# are no prerequisites here. The netlist is written again whenever its layout is newer.
.PHONY: checks-layout
checks-layout:

$(CHECKS_DIR)/%.v: checks-layout
	@test -e $(CHECK_LAYOUT)/$*.odb || { echo "FAIL netlist: no $(CHECK_LAYOUT)/$*.odb"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@if [ ! -e $@ ] || [ $(CHECK_LAYOUT)/$*.odb -nt $@ ] || [ scripts/write_netlist.tcl -nt $@ ]; then \
		echo "netlist: $@ from $(CHECK_LAYOUT)/$*.odb"; \
		CHECK_ODB=$(CHECK_LAYOUT)/$*.odb CHECK_NETLIST=$@ $(CHECK_PNR) scripts/write_netlist.tcl > $(CHECKS_DIR)/$*_netlist.log 2>&1; fi

# Cell models from the slow-corner Liberty, read at run time; the clock gate's comes from sim/, and the
# tap and filler cells, which Liberty lacks, are empty.
$(CHECKS_DIR)/cells.v: $(LIB_SLOW)
	mkdir -p $(CHECKS_DIR)
	yosys -q -p '$(foreach lib,$(LIB_SLOW),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp' \
		> $(CHECKS_DIR)/cells.log 2>&1
	grep -h -E '^MACRO (TAPCELL|FILLER|DECAP)' $(CELL_LEFS) | awk '{ print "module " $$2 "(); endmodule" }' >> $@.tmp
	mv $@.tmp $@

# scan shift: every chain against the lengths and polarities of the listing
check-scan-shift: $(CHECK_NETLIST) $(CHECK_GATE_MODELS)
	@$(call simulate,scan_shift_tb,tests/scan/scan_shift_tb.sv $(CHECK_NETLIST) $(CHECK_GATE_MODELS) sim/fakeram_256x128.v,\
		+chains=$(SCAN_CHAINS),$(CHECK_LOG)_scan_shift.log); $(call check_verdict,$(CHECK_LOG)_scan_shift.log,scan shift)

# chain count, balance and order, traced through the netlist
check-scan-chains: $(CHECK_NETLIST)
	@python3 -B scripts/check_scan_chains.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) --listing $(SCAN_CHAINS) \
		--chains $(SCAN_CHAIN_COUNT) --balance $(SCAN_BALANCE) > $(CHECK_LOG)_scan_chains.log 2>&1; \
		$(call check_verdict,$(CHECK_LOG)_scan_chains.log,scan chains)

# RTL from reset: four states first, then random start states against its trace
check-xprop:
	@mkdir -p $(CHECKS_DIR)
	@$(call simulate,xprop_tb,$(XPROP_RTL) sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.v tests/xprop/xprop_tb.sv,\
		+trace_out=$(CHECK_LOG)_xprop_trace.txt $(XPROP_PLUSARGS),$(CHECK_LOG)_xprop.log); $(call check_verdict,$(CHECK_LOG)_xprop.log,xprop); \
	result=$$?; \
	for seed in $(XPROP_SEEDS); do \
		$(call simulate_random_start,xprop_tb,$(XPROP_RTL) sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.v \
			tests/xprop/xprop_tb.sv,+trace_in=$(CHECK_LOG)_xprop_trace.txt $(XPROP_PLUSARGS),$(CHECK_LOG)_xprop_$$seed.log,$(TOP),$$seed); \
		status=$$?; printf 'seed %s: ' $$seed; grep -E '^(PASS|FAIL) ' $(CHECK_LOG)_xprop_$$seed.log || echo "FAIL xprop: no verdict"; \
		test $$status -eq 0 && grep -q '^PASS ' $(CHECK_LOG)_xprop_$$seed.log || result=1; \
	done; exit $$result

# gate-level BIST in functional mode, clean and with one faulty cell
check-bist-gates: check-bist-clean check-bist-fault $(if $(BIST_DIAG_EXPECT),check-bist-fall check-bist-bridge)

check-bist-clean: $(CHECK_NETLIST) $(CHECK_GATE_MODELS)
	@$(call simulate,bist_gates_tb,tests/bist/bist_gates_tb.sv $(CHECK_NETLIST) $(CHECK_GATE_MODELS) sim/fakeram_256x128.v,\
		$(if $(BIST_DIAG_EXPECT),+expect_diag=00000000),$(CHECK_LOG)_bist.log); $(call check_verdict,$(CHECK_LOG)_bist.log,bist gates)

# $(call bist_fault_run,KIND,DIAG,LOG): the planted cell of kind KIND, and BIST_DIAG read where DIAG is given
bist_fault_run = $(call simulate,bist_gates_tb,tests/bist/bist_gates_tb.sv $(CHECK_NETLIST) $(CHECK_GATE_MODELS) \
	tests/bist/fakeram_256x128_fault.v,+fault_macro=$(BIST_FAULT_MACRO) +fault_addr=$(BIST_FAULT_ADDR) +fault_bit=$(BIST_FAULT_BIT) \
	+expect_fail=$(BIST_FAULT_EXPECT)$(if $(1), +fault_kind=$(1))$(if $(2), +expect_diag=$(2)),$(3)); $(call check_verdict,$(3),bist gates)

check-bist-fault: $(CHECK_NETLIST) $(CHECK_GATE_MODELS)
	@$(call bist_fault_run,,$(BIST_DIAG_EXPECT),$(CHECK_LOG)_bist_fault.log)

check-bist-fall: $(CHECK_NETLIST) $(CHECK_GATE_MODELS)
	@$(call bist_fault_run,fall,$(BIST_DIAG_FALL),$(CHECK_LOG)_bist_fall.log)

check-bist-bridge: $(CHECK_NETLIST) $(CHECK_GATE_MODELS)
	@$(call bist_fault_run,bridge,$(BIST_DIAG_BRIDGE),$(CHECK_LOG)_bist_bridge.log)

# no test logic from the macros' rd_out to G3, nor from G3 to the lane taps
check-read-path: $(CHECK_NETLIST)
	@python3 -B scripts/check_read_path.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) > $(CHECK_LOG)_read_path.log 2>&1; \
		$(call check_verdict,$(CHECK_LOG)_read_path.log,read path)

# at most one level of test logic between the functional logic and each macro input
check-macro-inputs: $(CHECK_NETLIST)
	@python3 -B scripts/check_macro_inputs.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) > $(CHECK_LOG)_macro_inputs.log 2>&1; \
		status=$$?; grep -v -E '^(PASS|FAIL) ' $(CHECK_LOG)_macro_inputs.log; \
		(exit $$status); $(call check_verdict,$(CHECK_LOG)_macro_inputs.log,macro inputs)

# Share of the flip-flops behind a clock gate, per group. The row-buffer control is the row buffer
# without its bank slices and macro write data, together with the entries of the row-time ring.
CLOCK_GATING_GROUPS ?= --group 'lanes=^g_lane\[\d+\]\.u_lane\.' --group 'gather=^u_gather\.' \
	--group 'rowbuf_control=^(u_rowbuf\.(?!g_row\[|even_q\[|wd_g1b_q\[|wd_g2_q\[)|u_homography\.ring_)'

check-clock-gating: $(CHECK_NETLIST)
	@python3 -B scripts/check_clock_gating.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) $(CLOCK_GATING_GROUPS) \
		--floor lanes=$(CLOCK_GATING_LANES) --floor gather=$(CLOCK_GATING_GATHER) \
		--floor rowbuf_control=$(CLOCK_GATING_ROWBUF) > $(CHECK_LOG)_clock_gating.log 2>&1; \
		status=$$?; test $$status -ne 0 || grep -v -E '^(PASS|FAIL) ' $(CHECK_LOG)_clock_gating.log; \
		(exit $$status); $(call check_verdict,$(CHECK_LOG)_clock_gating.log,clock gating)

check-vt-share:
	@mkdir -p $(CHECKS_DIR)
	@python3 -B scripts/check_vt_share.py $(VT_DESIGN) --lef $(CHECK_LEFS) --limit $(SLVT_LIMIT) > $(CHECK_LOG)_vt_share.log 2>&1; \
		status=$$?; cat $(CHECK_LOG)_vt_share.log; test $$status -eq 0

# The core is fixed, so the netlist is held to it: its cells, with scan flops at their plain size, and
# macros must fill 62% of the core within 2 points, or the outline is derived again.
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@python3 -B scripts/check_utilization.py --floorplan $(FLOORPLAN_DEF) --stage $(CHECK_DEF) --lef $(CHECK_LEFS) \
		--target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE) > $(CHECK_LOG)_utilization.log 2>&1; \
		status=$$?; cat $(CHECK_LOG)_utilization.log; test $$status -eq 0

# clock trees after clock-tree synthesis, with the port budgets that follow the tree
check-clocks:
	@mkdir -p $(CHECKS_DIR)
	@CLOCK_ODB=$(CLOCK_ODB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CLOCK_REPORT) \
		CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_PORT_LIMIT=$(CLOCK_PORT_LIMIT) \
		$(CHECK_PNR) scripts/report_clocks.tcl > $(CLOCK_LOG) 2>&1; \
		status=$$?; grep -E '^(clock|core_clk|hclk|skew:|  )' $(CLOCK_LOG); \
		(exit $$status); $(call check_verdict,$(CLOCK_LOG),clock report)

# Each check-NAME-bad runs check-NAME on a damaged input and passes only if the check fails there with
# its own FAIL line. Damaged inputs are made by the top-level make only. Names without the suffix of synthesis ($_DFF_P_ and
# the like) are matched by prefix.
ifneq ($(CHECK_TAG),bad)
$(CHECKS_BAD_DIR)/chains.v: $(CHECK_NETLIST) scripts/damage_netlist.py
	mkdir -p $(CHECKS_BAD_DIR)
	python3 -B scripts/damage_netlist.py $< $@ --listing $(SCAN_CHAINS) --swap-scan-inputs 0:10 1:1200

$(CHECKS_BAD_DIR)/read_path.v: $(CHECK_NETLIST) scripts/damage_netlist.py
	mkdir -p $(CHECKS_BAD_DIR)
	python3 -B scripts/damage_netlist.py $< $@ \
		--gate 'u_rowbuf.g_row[2].g_col[1].u_bank.rd_data[7]' D scan_mode \
		--swap-pins 'u_rowbuf.g_row[6].g_col[3].u_bank.rd_data[100]' D SI \
		--gate 'u_gather.tap_q[5]' D 'u_mbist.running_q:QN'

# One level more on an address bit, which already passes the BIST mux in front of its register. The pin
# is in the first slice, so that its violation is among the lines the check prints.
$(CHECKS_BAD_DIR)/macro_inputs.v: $(CHECK_NETLIST) scripts/damage_netlist.py
	mkdir -p $(CHECKS_BAD_DIR)
	python3 -B scripts/damage_netlist.py $< $@ \
		--gate 'u_rowbuf.g_row[0].g_col[0].u_bank.u_sram.u_macro' 'addr_in[2]' scan_en

# every clock gate bypassed, its flops on the free clock
$(CHECKS_BAD_DIR)/clock_gating.v: $(CHECK_NETLIST) scripts/damage_netlist.py
	mkdir -p $(CHECKS_BAD_DIR)
	python3 -B scripts/damage_netlist.py $< $@ --bypass-gates .

$(CHECKS_BAD_DIR)/video.v: $(CHECK_NETLIST) scripts/damage_netlist.py
	mkdir -p $(CHECKS_BAD_DIR)
	python3 -B scripts/damage_netlist.py $< $@ --swap-nets 'u_passthru.stage2_q[3]' D 'u_passthru.stage2_q[4]' D

# the BIST controller's run flag loses its reset
$(CHECKS_BAD_DIR)/rtl/sfa_mbist.sv: $(XPROP_BAD_SOURCE)
	mkdir -p $(CHECKS_BAD_DIR)/rtl
	sed '0,/running_q <= 1.b0;/{/running_q <= 1.b0;/d}' $< > $@
	! cmp -s $< $@

else
$(CHECKS_BAD_DIR)/chains.v $(CHECKS_BAD_DIR)/read_path.v $(CHECKS_BAD_DIR)/macro_inputs.v $(CHECKS_BAD_DIR)/clock_gating.v \
	$(CHECKS_BAD_DIR)/video.v $(CHECKS_BAD_DIR)/rtl/sfa_mbist.sv: ;
endif

check-scan-shift-bad: $(CHECKS_BAD_DIR)/chains.v
	@$(CHECK_SUBMAKE) check-scan-shift CHECK_NETLIST=$< CHECK_TAG=bad > $(CHECKS_BAD_DIR)/scan_shift.out 2>&1; \
		$(call check_expect_failure,$(CHECKS_BAD_DIR)/scan_shift.out,scan shift)

check-scan-chains-bad: $(CHECKS_BAD_DIR)/chains.v
	@$(CHECK_SUBMAKE) check-scan-chains CHECK_NETLIST=$< CHECK_TAG=bad > $(CHECKS_BAD_DIR)/scan_chains.out 2>&1; \
		$(call check_expect_failure,$(CHECKS_BAD_DIR)/scan_chains.out,scan chains)

check-xprop-bad: $(CHECKS_BAD_DIR)/rtl/sfa_mbist.sv
	@$(CHECK_SUBMAKE) check-xprop CHECK_TAG=bad XPROP_SEEDS=1 \
		XPROP_RTL="$(filter-out $(XPROP_BAD_SOURCE),$(XPROP_RTL)) $<" > $(CHECKS_BAD_DIR)/xprop.out 2>&1; \
		$(call check_expect_failure,$(CHECKS_BAD_DIR)/xprop.out,xprop)

# the fault run must find a fault that the bench is not told of, and a crossed video bit must show
check-bist-gates-bad: $(CHECKS_BAD_DIR)/video.v
	@$(CHECK_SUBMAKE) check-bist-fault CHECK_TAG=bad BIST_FAULT_EXPECT=00000000 > $(CHECKS_BAD_DIR)/bist_fault.out 2>&1; \
		$(call check_expect_failure,$(CHECKS_BAD_DIR)/bist_fault.out,bist gates)
	@$(CHECK_SUBMAKE) check-bist-clean CHECK_NETLIST=$< CHECK_TAG=bad > $(CHECKS_BAD_DIR)/bist_video.out 2>&1; \
		$(call check_expect_failure,$(CHECKS_BAD_DIR)/bist_video.out,bist gates)

# the fault run told of a first failure on the checkerboard, with BACKGROUND set
check-bist-diag-bad:
	@test -n '$(BIST_DIAG_EXPECT)' || { echo "FAIL $@: no BIST_DIAG_EXPECT to damage"; exit 1; }
	@mkdir -p $(CHECKS_BAD_DIR)
	@$(CHECK_SUBMAKE) check-bist-fault CHECK_TAG=bad_diag \
		BIST_DIAG_EXPECT=$(shell printf '%08x' $$((0x$(or $(BIST_DIAG_EXPECT),0) ^ (1 << 27)))) \
		> $(CHECKS_BAD_DIR)/bist_diag.out 2>&1; \
		status=$$?; grep -q '^bist gates: BIST_DIAG [0-9a-f]* differs from the expected' $(CHECKS_DIR)/bad_diag_bist_fault.log || \
		{ cat $(CHECKS_BAD_DIR)/bist_diag.out; echo "FAIL $@: no BIST_DIAG mismatch in $(CHECKS_DIR)/bad_diag_bist_fault.log"; exit 1; }; \
		(exit $$status); $(call check_expect_failure,$(CHECKS_BAD_DIR)/bist_diag.out,bist gates)

check-read-path-bad: $(CHECKS_BAD_DIR)/read_path.v
	@$(CHECK_SUBMAKE) check-read-path CHECK_NETLIST=$< CHECK_TAG=bad > $(CHECKS_BAD_DIR)/read_path.out 2>&1; \
		$(call check_expect_failure,$(CHECKS_BAD_DIR)/read_path.out,read path)

check-macro-inputs-bad: $(CHECKS_BAD_DIR)/macro_inputs.v
	@$(CHECK_SUBMAKE) check-macro-inputs CHECK_NETLIST=$< CHECK_TAG=bad > $(CHECKS_BAD_DIR)/macro_inputs.out 2>&1; \
		status=$$?; grep -q 'g_row\[0\]\.g_col\[0\]\.u_bank\.u_sram\.u_macro/addr_in\[2\]: 2 test levels: damage_gate_0 ' \
		$(CHECKS_DIR)/bad_macro_inputs.log || { cat $(CHECKS_BAD_DIR)/macro_inputs.out; \
		echo "FAIL $@: the planted level is not reported"; exit 1; }; \
		(exit $$status); $(call check_expect_failure,$(CHECKS_BAD_DIR)/macro_inputs.out,macro inputs)

check-clock-gating-bad: $(CHECKS_BAD_DIR)/clock_gating.v
	@$(CHECK_SUBMAKE) check-clock-gating CHECK_NETLIST=$< CHECK_TAG=bad > $(CHECKS_BAD_DIR)/clock_gating.out 2>&1; \
		$(call check_expect_failure,$(CHECKS_BAD_DIR)/clock_gating.out,clock gating)

# every RVT cell turned SLVT
check-vt-share-bad:
	@mkdir -p $(CHECKS_BAD_DIR)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(VT_DESIGN) > $(CHECKS_BAD_DIR)/vt_share$(suffix $(VT_DESIGN))
	@$(CHECK_SUBMAKE) check-vt-share VT_DESIGN=$(CHECKS_BAD_DIR)/vt_share$(suffix $(VT_DESIGN)) CHECK_TAG=bad \
		> $(CHECKS_BAD_DIR)/vt_share.out 2>&1; $(call check_expect_failure,$(CHECKS_BAD_DIR)/vt_share.out,SLVT share)

# rows of the floorplan a third longer, so the core grows
check-utilization-bad:
	@mkdir -p $(CHECKS_BAD_DIR)
	@awk '$$1 == "ROW" { $$8 = int($$8 * 4 / 3) } { print }' $(FLOORPLAN_DEF) > $(CHECKS_BAD_DIR)/floorplan.def
	@$(CHECK_SUBMAKE) check-utilization FLOORPLAN_DEF=$(CHECKS_BAD_DIR)/floorplan.def CHECK_TAG=bad \
		> $(CHECKS_BAD_DIR)/utilization.out 2>&1; $(call check_expect_failure,$(CHECKS_BAD_DIR)/utilization.out,utilization)

# the placed design has no clock tree
check-clocks-bad:
	@$(CHECK_SUBMAKE) check-clocks CLOCK_ODB=$(CLOCK_BAD_ODB) CLOCK_SPEF= CLOCK_REPORT=$(CHECKS_BAD_DIR)/clocks.rpt \
		CLOCK_LOG=$(CHECKS_BAD_DIR)/clocks.log \
		> $(CHECKS_BAD_DIR)/clocks.out 2>&1; $(call check_expect_failure,$(CHECKS_BAD_DIR)/clocks.out,clock report)
