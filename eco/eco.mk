# Release 1.1: the BIST diagnosis register as an ECO on the routed database of release 1.0.
# The patches in eco/ are applied to copies under build/eco; rtl/, tb/ and the flow stay as released.

ECO_DIR := build/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_RTL_DIR)/.patched $(ECO_TB_DIR)/.patched

# patched copies of the RTL and the testbench
$(ECO_RTL_DIR)/.patched: $(RTL_FILES) eco/rtl.patch
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp $(RTL_FILES) $(ECO_RTL_DIR)/
	patch --no-backup-if-mismatch -s -d $(ECO_DIR) -p1 < eco/rtl.patch
	touch $@

$(ECO_TB_DIR)/.patched: tb/zunyite_sfa_tb.sv $(wildcard eco/tb.patch)
	rm -rf $(ECO_TB_DIR) && mkdir -p $(ECO_TB_DIR)
	cp tb/zunyite_sfa_tb.sv $(ECO_TB_DIR)/
	if [ -e eco/tb.patch ]; then patch --no-backup-if-mismatch -s -d $(ECO_DIR) -p1 < eco/tb.patch; fi
	touch $@

# the patched RTL synthesized with the release 1.0 settings: the ECO's reference netlist
eco-synth: $(ECO_NETLIST)

# The inner make has NETLIST set to this file, so its synthesis rule is the only one there.
ifneq ($(NETLIST),$(ECO_NETLIST))
$(ECO_NETLIST): $(ECO_RTL_DIR)/.patched $(SDC_FILES) tools/synth.tcl
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$@ RTL_FILES="$(ECO_RTL_FILES)" $@
endif

# The ECO stage on release 1.0's routed database in PNR_DIR. Its final step is the flow's own.
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_EDITS := $(ECO_PNR_DIR)/eco_edits.tcl

# The final stage's stops read signoff/pending under a name of their own, apart from the sign-off
# command's rows of the ECO's configuration. The stage times OpenROAD's extraction, as sign-off does:
# the layout tool's own carried 8% more capacitance on the bank-select wires of this layout.
ECO_NAME := zunyite_sfa_eco1-flow

.PHONY: eco-patch eco-route eco-final

eco-patch: $(ECO_EDITS)
eco-route: $(ECO_PNR_DIR)/5_route.odb
eco-final: $(ECO_PNR_DIR)/6_final.odb

# The start must be release 1.0's layout: its final DEF and netlist against the checksums of the
# release run (runs/release_1_0.md5).
$(ECO_DIR)/start.md5: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v runs/release_1_0.md5
	mkdir -p $(ECO_DIR)
	md5sum --check runs/release_1_0.md5
	cp runs/release_1_0.md5 $@

$(ECO_EDITS): $(ECO_NETLIST) $(ECO_DIR)/start.md5 eco/eco_patch.py eco/cone_proof.py scripts/netlist.py
	mkdir -p $(ECO_PNR_DIR)
	python3 eco/eco_patch.py --reference $(ECO_NETLIST) --layout $(PNR_DIR)/6_final.v --lef $(TECH_LEF) $(CELL_LEFS) \
		--output $@ --summary $(ECO_PNR_DIR)/eco_summary.txt

# The flow's own rules make the later views in the ECO's folder, where PNR_DIR names it.
ifneq ($(PNR_DIR),$(ECO_PNR_DIR))
$(ECO_PNR_DIR)/5_route.odb $(ECO_PNR_DIR)/5_route.def $(ECO_PNR_DIR)/scan_chains.txt &: $(ECO_EDITS) $(PNR_DIR)/6_final.odb \
		$(PNR_DIR)/scan_chains.txt eco/eco.tcl flow/settings.tcl flow/keep.tcl tools/route_hook.tcl
	ECO_START_DIR=$(PNR_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) PNR_DIR=$(ECO_PNR_DIR) ECO_EDITS=$(ECO_EDITS) ROUTE_REPAIR=tools/route_hook.tcl \
		/usr/bin/time -v $(PNR) eco/eco.tcl > $(ECO_PNR_DIR)/5_route.log 2>&1

$(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.v $(ECO_PNR_DIR)/6_final.spef &: \
		$(ECO_PNR_DIR)/5_route.odb flow/final.tcl
	PNR_DIR=$(ECO_PNR_DIR) TOP=$(ECO_NAME) FINAL_EXTRACTOR=openroad /usr/bin/time -v $(PNR) flow/final.tcl \
		> $(ECO_PNR_DIR)/6_final.log 2>&1
endif

ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff -o $(ECO_PNR_DIR)/5_route.odb

.PHONY: eco-gds eco-handoff eco-equiv eco-equiv-bad

eco-gds: $(ECO_PNR_DIR)/6_final.odb
	$(ECO_LAYOUT_MAKE) $(ECO_PNR_DIR)/6_final.gds $(ECO_PNR_DIR)/final.png

eco-handoff: eco-gds
	$(ECO_LAYOUT_MAKE) handoff

# The ECO's final netlist against the reference netlist, with the flow's own proof
ECO_EQUIV_MAKE = $(MAKE) --no-print-directory NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	PNR_DIR=$(ECO_PNR_DIR) EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_STAGE=6_final -o $(ECO_PNR_DIR)/6_final.odb

eco-equiv: $(ECO_PNR_DIR)/6_final.odb
	$(ECO_EQUIV_MAKE) equiv-layout

eco-equiv-bad: $(ECO_PNR_DIR)/6_final.odb
	$(ECO_EQUIV_MAKE) equiv-layout-bad
