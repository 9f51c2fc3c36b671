# Settings of the route stage, included by config.mk. The stage and those
# after it rerun when this file changes.

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# fill without decap cells, whose Metal1 breaks the kit's rules beside
# routed wires; placed after detailed routing, since the router's antenna
# repair needs free sites for its diodes (run r07)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# antenna repair after global routing (in bfi/grt_repair.tcl, after the
# repair) and after detailed routing; the SRAM's own metal behind its inputs
# reaches the router's count through the flow's copy of its LEF
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GRT_ANTENNA_ITERS = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Timing is repaired after the tree with placement parasitics, after global
# routing by bfi/grt_repair.tcl (slew, capacitance, fanout and setup) and on
# the routed database with extracted ones. The stage's own repair stays off:
# its hold pass stalled for over ten minutes on one macro address pin (run r07).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_repair.tcl
