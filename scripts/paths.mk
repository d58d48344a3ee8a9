# Worst path of each path class at one stage of a layout, for the run records:
# make path-classes PATH_STAGE=4_global (2_place and 3_cts on placement estimates, 4_global on the
# global routes, 5_route and 6_final on their extracted parasitics). One corner a session.

PATH_STAGE ?= 6_final
PATH_DIR ?= $(PNR_DIR)/paths
PATH_MODES ?= func bist
path_parasitics = $(if $(filter 2_place 3_cts,$(1)),placement,$(if $(filter 4_global,$(1)),global_routing,$(PNR_DIR)/$(1).spef))

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATH_DIR)
	@for mode in $(PATH_MODES); do for corner in slow fast; do \
		STAGE_ODB=$(PNR_DIR)/$(PATH_STAGE).odb PARASITICS=$(call path_parasitics,$(PATH_STAGE)) MODE_SDC=constraints/$$mode.sdc \
		CORNER=$$corner CLASS_REPORT=$(PATH_DIR)/$(PATH_STAGE)_$${mode}_$$corner.rpt \
		$(CHECK_PNR) scripts/path_classes.tcl > $(PATH_DIR)/$(PATH_STAGE)_$${mode}_$$corner.log 2>&1 || \
		{ tail -5 $(PATH_DIR)/$(PATH_STAGE)_$${mode}_$$corner.log; exit 1; }; \
		sed -n '1,/^$$/p' $(PATH_DIR)/$(PATH_STAGE)_$${mode}_$$corner.rpt | cut -c1-160; done; done
