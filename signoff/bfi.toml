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
