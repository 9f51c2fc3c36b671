# Settings of the cts stage, included by config.mk. The stage and those
# after it rerun when this file changes.

# clock tree
# The tree stage builds the register trees only; bfi/cts_schedule.tcl then
# hangs the macro clocks on them, balances axi_clk to core_clk, sources the
# SDC again with the tree built and repairs timing. Leaves take at most 8
# sinks, the kit's fanout limit.
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export MACRO_CLOCK_LEAD = 0.6
export FLOW_SDC = $(DESIGN_DIR)/flow.sdc
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.1
