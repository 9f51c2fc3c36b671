# Settings of the route stage, included by config.mk. The stage and those
# after it rerun when this file changes.

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# fill: no decap cells, whose Metal1 breaks the kit's rules beside routed
# wires; placed before detailed routing, so the router sees them
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = lib/fill_early.tcl

# antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
