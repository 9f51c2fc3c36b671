# Filler cells go in before detailed routing, so that the router sees their
# supply rails; the fill stage after routing then finds no gap left.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
