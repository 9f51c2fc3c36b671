# Settings of the place stage, included by config.mk. The stage and those
# after it rerun when this file changes.

# placement
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = lib/global_connect.tcl

# The cells fill under a third of the free area. Routability passes doubled
# the placement time and left global-route usage unchanged.
export GPL_ROUTABILITY_DRIVEN = 0
