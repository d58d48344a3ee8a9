# Equivalence checks with eqcheck: the synthesized netlist against the RTL, and a layout's netlist
# (EQUIV_STAGE: 2_place, or 6_final, the last of the flow) against the synthesized one

EQCHECK ?= eqcheck
GATESYN ?= gatesyn
LAYPNR ?= laypnr

EQUIV_DIR := build/equiv
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 300
EQUIV_MEMORY ?= 12
EQUIV_PHYSICAL_CELLS ?= TAPCELL* FILLER* DECAP*
EQUIV_STAGE ?= 6_final

# The bad runs make the gate behind gyro_ready an OR instead of an AND.
EQUIV_BAD_CHANGE ?= gyro_ready AND2 OR2

EQUIV_LIBS := $(LIB_SLOW) $(MACRO_LIB)
EQUIV_JOB := python3 tools/equiv_job.py --top $(TOP) --lib $(EQUIV_LIBS) --clock core_clk hclk \
	--const scan_en=0 scan_mode=0 --reset core_rst_n=0 hresetn=0 \
	--threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) --memory $(EQUIV_MEMORY)

.PHONY: equiv-synth equiv-synth-bad equiv-layout equiv-layout-bad

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder behind build/ and finds its inputs in in/.
# $(1) run folder, $(2) the exit status that passes
define run_eqcheck
(cd $$(realpath $(1)) && /usr/bin/time -v $(EQCHECK) --config job.yaml > run.log 2>&1); status=$$?; \
	grep -h -o 'Verdict: .*' $(1)/run.log | cut -c1-400; \
	grep -h -E 'Elapsed \(wall|Maximum resident' $(1)/run.log; \
	echo "eqcheck exit $$status in $(1), $(2) expected"; test $$status -eq $(2)
endef

# RTL reference and synthesis stages; $(1) run folder
define synth_inputs
rm -rf $(1) && mkdir -p $(1)/in
$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
	--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
grep -h -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $(1)/in/ref.findings || true
cp -r $(EQUIV_STAGES) $(1)/in/stages
$(EQUIV_JOB) --golden in/ref.v in/ref.v.boxes --candidate in/$(TOP).v in/ref.v.boxes \
	--coarse-cells --golden-x dont_care --hints in/stages --output $(1)/job.yaml
endef

# synthesized and layout netlists without scan_out; $(1) run folder
define place_inputs
rm -rf $(1) && mkdir -p $(1)/in
python3 tools/equiv_netlist.py $(NETLIST) --top $(TOP) --remove-port scan_out --output $(1)/in/synth.v
EQUIV_ODB=$(PNR_DIR)/$(EQUIV_STAGE).odb EQUIV_VERILOG=$(1)/layout_full.v EQUIV_PHYSICAL_CELLS="$(EQUIV_PHYSICAL_CELLS)" \
	$(LAYPNR) -exit -no_splash -threads 1 tools/equiv_export.tcl > $(1)/export.log 2>&1
$(EQUIV_JOB) --golden in/synth.v --candidate in/layout.v --output $(1)/job.yaml
endef

# Stages of an older run than the netlist leave eqcheck without an answer, so they are refused here.
$(EQUIV_STAGES)/ladder.txt: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	@echo "$(EQUIV_STAGES) is missing or older than the sources of $(NETLIST): synthesis must write its stages there"; exit 1

equiv-synth: $(NETLIST) $(EQUIV_STAGES)/ladder.txt
	$(call synth_inputs,$(EQUIV_DIR)/synth)
	cp $(NETLIST) $(EQUIV_DIR)/synth/in/$(TOP).v
	$(call run_eqcheck,$(EQUIV_DIR)/synth,0)

equiv-synth-bad: $(NETLIST) $(EQUIV_STAGES)/ladder.txt
	$(call synth_inputs,$(EQUIV_DIR)/synth_bad)
	python3 tools/equiv_netlist.py $(NETLIST) --top $(TOP) --change-driver $(EQUIV_BAD_CHANGE) --output $(EQUIV_DIR)/synth_bad/in/$(TOP).v
	$(call run_eqcheck,$(EQUIV_DIR)/synth_bad,1)

equiv-layout: $(NETLIST) $(PNR_DIR)/$(EQUIV_STAGE).odb
	$(call place_inputs,$(EQUIV_DIR)/$(EQUIV_STAGE))
	python3 tools/equiv_netlist.py $(EQUIV_DIR)/$(EQUIV_STAGE)/layout_full.v --top $(TOP) --remove-port scan_out --output $(EQUIV_DIR)/$(EQUIV_STAGE)/in/layout.v
	$(call run_eqcheck,$(EQUIV_DIR)/$(EQUIV_STAGE),0)

equiv-layout-bad: $(NETLIST) $(PNR_DIR)/$(EQUIV_STAGE).odb
	$(call place_inputs,$(EQUIV_DIR)/$(EQUIV_STAGE)_bad)
	python3 tools/equiv_netlist.py $(EQUIV_DIR)/$(EQUIV_STAGE)_bad/layout_full.v --top $(TOP) --remove-port scan_out \
		--change-driver $(EQUIV_BAD_CHANGE) --output $(EQUIV_DIR)/$(EQUIV_STAGE)_bad/in/layout.v
	$(call run_eqcheck,$(EQUIV_DIR)/$(EQUIV_STAGE)_bad,1)
