include = "signoff/bfi.common.toml"

# the final layout is the routed base after timing repair; '-D variant=base'
# reads the routed database before it
[vars]
variant = "repaired"

# one SDC a mode serves both revisions, with the period as a mode variable
[[mode]]
name = "func"
sdc = ["constraints/bfi_func.sdc"]
vars = { CORE_PERIOD = "8.771" }

[[mode]]
name = "shift"
sdc = ["constraints/bfi_shift.sdc"]

# release 1.1 power aim: at least 20% below release 1.0's 77.5 mW with the
# workload at the typical corner (run r16)
[[goal]]
figure = "power_mw"
max = 62.0

# The kit's extra rules run on one core each; on this die two of them had
# not finished after two hours on the base GDS (run r08). A release run of a
# design over 10,000 cells leaves them out as well, and signoff prints the
# setting on every run. signoff/bfi_decks.toml runs them, with the density
# rules, on the same GDS.
[decks]
extra_rules = false
