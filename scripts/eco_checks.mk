# The project's own checks on the layout of the release 1.1 ECO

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
