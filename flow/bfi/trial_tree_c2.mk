# Tree trial c2: the base's tree stage, with copies of tree buffers placed
# beside loads over 300 um from their driver right after the tree is built
# (bfi/tree_copy_cts.tcl), as trial c did on the routed base.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export POST_CTS_TCL = $(DESIGN_DIR)/tree_copy_cts.tcl
