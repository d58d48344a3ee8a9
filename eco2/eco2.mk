# Release 1.3: the BIST start mends as an ECO on the routed database of release 1.1.
# eco2/rtl.patch and eco2/tb.patch apply to release 1.1's patched copies (eco/eco.mk), in copies under
# build/eco2; the ECO stage is eco/eco.tcl with this release's edits and prefix.

ECO2_DIR := build/eco2
ECO2_RTL_DIR := $(ECO2_DIR)/rtl
ECO2_TB_DIR := $(ECO2_DIR)/tb
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(RTL_FILES))
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_SIGNOFF_CONFIG := signoff/zunyite_sfa_eco2.toml

.PHONY: eco2-sources eco2-synth

eco2-sources: $(ECO2_RTL_DIR)/.patched $(ECO2_TB_DIR)/.patched

$(ECO2_RTL_DIR)/.patched: $(ECO_RTL_DIR)/.patched eco2/rtl.patch
	rm -rf $(ECO2_RTL_DIR) && mkdir -p $(ECO2_RTL_DIR)
	cp $(ECO_RTL_FILES) $(ECO2_RTL_DIR)/
	patch --no-backup-if-mismatch -s -d $(ECO2_DIR) -p1 < eco2/rtl.patch
	touch $@

$(ECO2_TB_DIR)/.patched: $(ECO_TB_DIR)/.patched eco2/tb.patch
	rm -rf $(ECO2_TB_DIR) && mkdir -p $(ECO2_TB_DIR)
	cp $(ECO_TB_DIR)/zunyite_sfa_tb.sv $(ECO2_TB_DIR)/
	patch --no-backup-if-mismatch -s -d $(ECO2_DIR) -p1 < eco2/tb.patch
	touch $@

# the patched RTL synthesized with the release 1.0 settings: the ECO's reference netlist
eco2-synth: $(ECO2_NETLIST)

ifneq ($(NETLIST),$(ECO2_NETLIST))
$(ECO2_NETLIST): $(ECO2_RTL_DIR)/.patched $(SDC_FILES) tools/synth.tcl
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO2_SYNTH_DIR) NETLIST=$@ RTL_FILES="$(ECO2_RTL_FILES)" $@
endif

# The ECO stage on release 1.1's routed database in ECO2_ROUTE_DIR, the last setup misses mended on
# its routed database in ECO2_PNR_DIR, then the flow's final stage
ECO2_ROUTE_DIR := $(ECO2_DIR)/route
ECO2_PNR_DIR := $(ECO2_DIR)/pnr
ECO2_EDITS := $(ECO2_PNR_DIR)/eco_edits.tcl
ECO2_NAME := zunyite_sfa_eco2-flow

# The cells' functions, for the patch's comparison of the two netlists on random patterns
ECO2_LIBERTY := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(LIB_SLOW))


.PHONY: eco2-patch eco2-route eco2-final

eco2-patch: $(ECO2_EDITS)
eco2-route: $(ECO2_PNR_DIR)/5_route.odb
eco2-final: $(ECO2_PNR_DIR)/6_final.odb

# The start must be release 1.1's layout: its final DEF and netlist against the checksums of its
# release run (runs/release_1_1.md5).
$(ECO2_DIR)/start.md5: $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.v runs/release_1_1.md5
	mkdir -p $(ECO2_DIR)
	md5sum --check runs/release_1_1.md5
	cp runs/release_1_1.md5 $@

$(ECO2_EDITS): $(ECO2_NETLIST) $(ECO2_DIR)/start.md5 eco/eco_patch.py eco/cone_proof.py scripts/netlist.py
	mkdir -p $(ECO2_PNR_DIR)
	python3 eco/eco_patch.py --reference $(ECO2_NETLIST) --layout $(ECO_PNR_DIR)/6_final.v --lef $(TECH_LEF) $(CELL_LEFS) \
		--prefix eco2_ --liberty $(ECO2_LIBERTY) --rewire --output $@ --summary $(ECO2_PNR_DIR)/eco_summary.txt

ifneq ($(PNR_DIR),$(ECO2_PNR_DIR))
$(ECO2_ROUTE_DIR)/5_route.odb $(ECO2_ROUTE_DIR)/5_route.def $(ECO2_ROUTE_DIR)/scan_chains.txt &: $(ECO2_EDITS) \
		$(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/scan_chains.txt eco/eco.tcl flow/settings.tcl flow/keep.tcl tools/route_hook.tcl
	mkdir -p $(ECO2_ROUTE_DIR)
	ECO_START_DIR=$(ECO_PNR_DIR) ECO_PNR_DIR=$(ECO2_ROUTE_DIR) PNR_DIR=$(ECO2_ROUTE_DIR) ECO_EDITS=$(ECO2_EDITS) ECO_PREFIX=eco2_ ECO_PLACE=centroid ECO_SLVT=1 ECO_ISOLATE=1 \
		ROUTE_REPAIR=tools/route_hook.tcl /usr/bin/time -v $(PNR) eco/eco.tcl > $(ECO2_ROUTE_DIR)/5_route.log 2>&1

$(ECO2_PNR_DIR)/5_route.odb $(ECO2_PNR_DIR)/5_route.def $(ECO2_PNR_DIR)/scan_chains.txt &: $(ECO2_ROUTE_DIR)/5_route.odb \
		$(ECO2_ROUTE_DIR)/scan_chains.txt eco/eco_fix.tcl flow/settings.tcl flow/keep.tcl flow/extract.tcl
	mkdir -p $(ECO2_PNR_DIR)
	cp $(ECO2_ROUTE_DIR)/scan_chains.txt $(ECO2_ROUTE_DIR)/eco_removed.txt $(ECO2_PNR_DIR)/
	ECO_FIX_INPUT=$(ECO2_ROUTE_DIR) PNR_DIR=$(ECO2_PNR_DIR) ECO_PREFIX=eco2_ ECO_SLVT=1 \
		/usr/bin/time -v $(PNR) eco/eco_fix.tcl > $(ECO2_PNR_DIR)/5_route.log 2>&1

$(ECO2_PNR_DIR)/6_final.odb $(ECO2_PNR_DIR)/6_final.def $(ECO2_PNR_DIR)/6_final.v $(ECO2_PNR_DIR)/6_final.spef &: \
		$(ECO2_PNR_DIR)/5_route.odb flow/final.tcl
	PNR_DIR=$(ECO2_PNR_DIR) TOP=$(ECO2_NAME) FINAL_EXTRACTOR=openroad /usr/bin/time -v $(PNR) flow/final.tcl \
		> $(ECO2_PNR_DIR)/6_final.log 2>&1
endif

ECO2_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO2_PNR_DIR) HANDOFF_DIR=$(ECO2_DIR)/handoff -o $(ECO2_PNR_DIR)/5_route.odb

.PHONY: eco2-gds eco2-handoff eco2-equiv eco2-equiv-bad

eco2-gds: $(ECO2_PNR_DIR)/6_final.odb
	$(ECO2_LAYOUT_MAKE) $(ECO2_PNR_DIR)/6_final.gds $(ECO2_PNR_DIR)/final.png

eco2-handoff: eco2-gds
	$(ECO2_LAYOUT_MAKE) handoff

# The ECO's final netlist against its reference netlist, with the flow's own proof
ECO2_EQUIV_MAKE = $(MAKE) --no-print-directory NETLIST=$(ECO2_NETLIST) SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" \
	PNR_DIR=$(ECO2_PNR_DIR) EQUIV_DIR=$(ECO2_DIR)/equiv EQUIV_STAGE=6_final -o $(ECO2_PNR_DIR)/6_final.odb

eco2-equiv: $(ECO2_PNR_DIR)/6_final.odb
	$(ECO2_EQUIV_MAKE) equiv-layout

eco2-equiv-bad: $(ECO2_PNR_DIR)/6_final.odb
	$(ECO2_EQUIV_MAKE) equiv-layout-bad

# The frozen check's except list in the ECO's sign-off configuration: the dead gates that the stage
# removed. The committed list is the one of the stage's run; a stage that removes others fails the
# frozen check until the list is written again.
.PHONY: eco2-except
eco2-except: $(ECO2_PNR_DIR)/5_route.odb
	python3 scripts/frozen_except.py --removed $(ECO2_PNR_DIR)/eco_removed.txt --config $(ECO2_SIGNOFF_CONFIG)

# The patch's proofs on a small case (tests/cases/eco_proof): the layout's register input differs from
# the reference's on one input pattern in 65,536 and has the same cone leaves, so only the proof can
# find it; the reference against itself must show no change.
ECO_PROOF_CASE := tests/cases/eco_proof
ECO_PROOF_DIR := build/eco_proof
ECO_PROOF_PATCH = python3 eco/eco_patch.py --reference $(ECO_PROOF_CASE)/reference.v --lef $(TECH_LEF) $(CELL_LEFS) \
	--compare "" --prefix case_ --liberty $(ECO2_LIBERTY)

.PHONY: eco-proof-case
eco-proof-case:
	rm -rf $(ECO_PROOF_DIR) && mkdir -p $(ECO_PROOF_DIR)
	$(ECO_PROOF_PATCH) --layout $(ECO_PROOF_CASE)/layout.v --output $(ECO_PROOF_DIR)/changed.tcl \
		--summary $(ECO_PROOF_DIR)/changed.txt > $(ECO_PROOF_DIR)/changed.log
	grep -qx '  changed q_reg/D' $(ECO_PROOF_DIR)/changed.txt || { echo "FAIL: the proof did not find the changed register"; exit 1; }
	$(ECO_PROOF_PATCH) --layout $(ECO_PROOF_CASE)/reference.v --output $(ECO_PROOF_DIR)/same.tcl \
		--summary $(ECO_PROOF_DIR)/same.txt > $(ECO_PROOF_DIR)/same.log
	grep -qx 'changed register pins 0' $(ECO_PROOF_DIR)/same.txt || { echo "FAIL: the proof found a change in equal netlists"; exit 1; }
	@echo "PASS eco-proof-case: the changed register found, none in equal netlists"
