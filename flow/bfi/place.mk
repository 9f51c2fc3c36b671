# Settings of the place stage, included by config.mk. The stage and those
# after it rerun when this file changes.

# wire estimate, fitted to sign-off's extraction of a routed base (make
# rc-correlate); timing-driven placement is the first stage that reads it
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/setRC.tcl

# placement
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = lib/global_connect.tcl

# The cells fill under a third of the free area. Routability passes doubled
# the placement time and left global-route usage unchanged.
export GPL_ROUTABILITY_DRIVEN = 0

# Slew and capacitance are repaired with 20% to spare, so that routed wires
# stay within the limits: with none, the repaired database of run r07 had 33
# slew and 15 capacitance misses at sign-off, most on macro data inputs.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
