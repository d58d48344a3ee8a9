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

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def &: $(PNR_DIR)/1_floorplan.odb flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl
	/usr/bin/time -v $(PNR) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1

$(PNR_DIR)/2_place_%.rpt: $(PNR_DIR)/2_place.odb constraints/%.sdc flow/report.tcl
	STAGE_ODB=$< MODE_SDC=constraints/$*.sdc REPORT=$@ $(PNR) flow/report.tcl > $(PNR_DIR)/2_place_$*.log 2>&1
