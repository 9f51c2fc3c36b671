include = "signoff/bfi.common.toml"
name = "bfi-decks"

# The kit's extra DRC rules and its density rules on the GDS of a revision
# ('-D variant=eco118' for the other), apart from the sign-off configuration,
# whose runs leave the extra rules out. Run with 'signoff run
# signoff/bfi_decks.toml --only drc'. The block carries no metal fill of its
# own (the SoC top fills), so the density rules report the densities of the
# block's own shapes.
[vars]
variant = "repaired"

[[mode]]
name = "func"
sdc = ["constraints/bfi_func.sdc"]
vars = { CORE_PERIOD = "8.771" }

[[mode]]
name = "shift"
sdc = ["constraints/bfi_shift.sdc"]

[decks]
extra_rules = true
density = true
