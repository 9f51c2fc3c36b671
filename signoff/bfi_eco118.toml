include = "signoff/bfi.common.toml"
name = "bfi-eco118"

# the last timing ECO round on the final base database
[vars]
variant = "eco118"

# the same SDCs as the base, at the eco118 period
[[mode]]
name = "func"
sdc = ["constraints/bfi_func.sdc"]
vars = { CORE_PERIOD = "8.474" }

[[mode]]
name = "shift"
sdc = ["constraints/bfi_shift.sdc"]

[[goal]]
figure = "period_ns"
max = 8.474

# Macros, pins, outline, grid and clock tree are frozen, and the ECO adds,
# resizes or moves at most 3% of the base's instances. The macros' places and
# the grid's shapes are compared by flow/check_frozen.tcl.
[frozen]
start = "build/flow/results/ihp-sg13g2/bfi/repaired/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "eco118 is made by timing ECO rounds on the routed base database, with no RTL change"

# 3% of the base's placed instances, fill and macros aside: 72,342 in the
# final base database of run r28, so at most 2,170. Recompute after every
# rebuild of the base.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 2170

# release 1.1 power aim: at least 20% below release 1.0's 80.2 mW with the
# workload at the typical corner and 8.474 ns (run r16)
[[goal]]
figure = "power_mw"
max = 64.2

# The kit's extra rules run on one core each; on this die two of them had
# not finished after two hours on the base GDS (run r08). A release run of a
# design over 10,000 cells leaves them out as well, and signoff prints the
# setting on every run. signoff/bfi_decks.toml runs them, with the density
# rules, on the same GDS.
[decks]
extra_rules = false

# the workload bench runs core_clk at the revision's period
[power]
workload = "test=workload +period_ns=8.474"
