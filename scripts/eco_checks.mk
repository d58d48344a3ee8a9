# The project's own checks on the layouts of the ECOs of releases 1.1 and 1.3

ECO_CHECK_LAYOUT ?= $(ECO_PNR_DIR)
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks

# Release 1.0's layout, which the ECO starts from. The ECO keeps its outline and rows and makes no
# placement of its own, so the utilization check takes the floorplan from there, and the clock check's
# damaged input, a database without clock trees, is its placement.
ECO_BASE_DIR ?= build/pnr

# The ECO has no clock tree stage, and its new registers join the routed trees, so the clock report
# reads the final database.
ECO_CHECK_VARIABLES = CHECK_STAGE=6_final CHECK_LAYOUT=$(ECO_CHECK_LAYOUT) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	XPROP_RTL="$(ECO_RTL_FILES)" XPROP_BAD_SOURCE=$(ECO_RTL_DIR)/sfa_mbist.sv \
	FLOORPLAN_DEF=$(ECO_BASE_DIR)/1_floorplan.def CLOCK_ODB=$(ECO_CHECK_LAYOUT)/6_final.odb \
	CLOCK_BAD_ODB=$(ECO_BASE_DIR)/2_place.odb BIST_DIAG_EXPECT=$(BIST_DIAG_STUCK1)

.PHONY: eco-checks eco-checks-bad

eco-checks: $(ECO_RTL_DIR)/.patched
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 1 checks $(ECO_CHECK_VARIABLES)

eco-checks-bad: $(ECO_RTL_DIR)/.patched
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 1 checks-bad $(ECO_CHECK_VARIABLES)

# The same checks on the layout of release 1.3, the ECO on release 1.1's layout, whose outline, rows
# and placement are release 1.0's as well
ECO2_CHECK_VARIABLES = CHECK_STAGE=6_final CHECK_LAYOUT=$(ECO2_PNR_DIR) CHECKS_DIR=$(ECO2_DIR)/checks \
	XPROP_RTL="$(ECO2_RTL_FILES)" XPROP_BAD_SOURCE=$(ECO2_RTL_DIR)/sfa_mbist.sv \
	FLOORPLAN_DEF=$(ECO_BASE_DIR)/1_floorplan.def CLOCK_ODB=$(ECO2_PNR_DIR)/6_final.odb \
	CLOCK_BAD_ODB=$(ECO_BASE_DIR)/2_place.odb BIST_DIAG_EXPECT=$(BIST_DIAG_STUCK1)

.PHONY: eco2-checks eco2-checks-bad

eco2-checks: $(ECO2_RTL_DIR)/.patched
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 1 checks $(ECO2_CHECK_VARIABLES)

eco2-checks-bad: $(ECO2_RTL_DIR)/.patched
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 1 checks-bad $(ECO2_CHECK_VARIABLES)
