# Unit benches of tests/unit in the simulator: one run per file list, from the project's root.
# A bench passes on exit status 0 and a line that starts or ends with PASS or says "0 failed".

UNIT_DIR := build/units
UNIT_LISTS := $(sort $(wildcard tests/unit/*.f))

.PHONY: units
units: $(patsubst tests/unit/%.f,$(UNIT_DIR)/%.pass,$(UNIT_LISTS))

$(UNIT_DIR)/%.pass: tests/unit/%.f $(RTL_FILES) $(wildcard tests/unit/*.sv) sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.v
	@mkdir -p $(UNIT_DIR)
	@bench=$$(grep -h -E '_tb\.sv$$' $< | head -n 1); top=$$(sed -n -E 's/^module ([A-Za-z0-9_]+).*/\1/p' $$bench | head -n 1); \
	test -n "$$top" || { echo "FAIL unit $*: no bench module in $<"; exit 1; }; \
	$(call simulate,$$top,-f $<,,$(UNIT_DIR)/$*.log); status=$$?; \
	if [ $$status -eq 0 ] && grep -q -E '(^PASS |PASS$$| 0 failed)' $(UNIT_DIR)/$*.log; then echo "PASS unit $* ($$top)"; touch $@; \
	else echo "FAIL unit $* ($$top), exit $$status:"; tail -n 8 $(UNIT_DIR)/$*.log; exit 1; fi
