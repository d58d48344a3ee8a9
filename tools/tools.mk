# Tool invocations: gatesyn synthesizes, laypnr runs the layout stages of flow/

GATESYN ?= gatesyn
LAYPNR ?= laypnr
SYNTH_EFFORT ?= medium

PNR := $(LAYPNR) -exit -no_splash -threads $(THREADS)

$(NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SDC=$(SDC_FUNC) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIBS="$(LIB_SLOW) $(MACRO_LIB)" \
		/usr/bin/time -v $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(SDC_FILES) flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(PNR_DIR)
	/usr/bin/time -v $(PNR) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/1_floorplan.odb flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/keep.tcl
	/usr/bin/time -v $(PNR) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1

$(PNR_DIR)/2_place_%.rpt: $(PNR_DIR)/2_place.odb constraints/%.sdc flow/report.tcl
	STAGE_ODB=$< MODE_SDC=constraints/$*.sdc REPORT=$@ $(PNR) flow/report.tcl > $(PNR_DIR)/2_place_$*.log 2>&1

$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def &: $(PNR_DIR)/2_place.odb $(SDC_FILES) flow/settings.tcl flow/corners.tcl flow/modes.tcl flow/clock_report.tcl flow/cts.tcl
	/usr/bin/time -v $(PNR) flow/cts.tcl > $(PNR_DIR)/3_cts.log 2>&1

$(PNR_DIR)/4_global.odb $(PNR_DIR)/4_global.def &: $(PNR_DIR)/3_cts.odb flow/global_route.tcl
	/usr/bin/time -v $(PNR) flow/global_route.tcl > $(PNR_DIR)/4_global.log 2>&1

$(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def &: $(PNR_DIR)/4_global.odb flow/route.tcl tools/route_hook.tcl
	ROUTE_REPAIR=tools/route_hook.tcl /usr/bin/time -v $(PNR) flow/route.tcl > $(PNR_DIR)/5_route.log 2>&1

$(PNR_DIR)/5_route_%.rpt: $(PNR_DIR)/5_route.odb constraints/%.sdc flow/extracted_report.tcl
	STAGE_ODB=$< MODE=$* REPORT=$@ $(PNR) flow/extracted_report.tcl > $(PNR_DIR)/5_route_$*.log 2>&1

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef &: $(PNR_DIR)/5_route.odb flow/final.tcl
	/usr/bin/time -v $(PNR) flow/final.tcl > $(PNR_DIR)/6_final.log 2>&1

# Timing models one corner a session: with both loaded, the fast model took the slow clock-to-output.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(PNR_DIR)/6_final.odb flow/timing_model.tcl
	mkdir -p $(HANDOFF_DIR)
	CORNER=$* MODEL=$@ $(PNR) flow/timing_model.tcl > $(HANDOFF_DIR)/$(TOP)_$*.log 2>&1

$(HANDOFF_DIR)/$(TOP).lef: $(PNR_DIR)/6_final.odb flow/abstract.tcl
	mkdir -p $(HANDOFF_DIR)
	ABSTRACT=$@ $(PNR) flow/abstract.tcl > $(HANDOFF_DIR)/$(TOP)_lef.log 2>&1

# Read-back of the hand-off views: flat port timing of the layout at each corner, one session at a
# time, and the wrapper linked from the abstract. Both run on every read-back and rebuild no view
# or stage, so that they always read the layout and views as they stand.
.PHONY: handoff-always
$(HANDOFF_CHECK_DIR)/flat_%.log: tests/handoff/flat_ports.tcl handoff-always
	mkdir -p $(HANDOFF_CHECK_DIR)
	CORNER=$* $(PNR) tests/handoff/flat_ports.tcl > $@ 2>&1

$(HANDOFF_CHECK_DIR)/wrapper_link.log: tests/handoff/wrapper.v tests/handoff/wrapper_link.tcl handoff-always
	mkdir -p $(HANDOFF_CHECK_DIR)
	ABSTRACT=$(HANDOFF_DIR)/$(TOP).lef MODEL=$(HANDOFF_DIR)/$(TOP)_slow.lib WRAPPER_LIBS="$(filter %_SEQ_RVT_SS_nldm_220123.lib,$(LIB_SLOW))" \
		$(PNR) tests/handoff/wrapper_link.tcl > $@ 2>&1
