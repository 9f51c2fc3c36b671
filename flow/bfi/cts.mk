# Settings of the cts stage, included by config.mk. The stage and those
# after it rerun when this file changes.

# clock tree
# The tree stage builds the register trees only; bfi/cts_schedule.tcl then
# hangs the macro clocks on them, balances axi_clk to core_clk, sources the
# SDC again with the tree built and repairs timing.
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# clock gates at the leaf level (bfi/gate_clones.tcl)
# At most 7 registers and a box of 50 um keep the gate's single-strength
# output within the 150 ps clock slew limit at the typical corner.
export GATE_FANOUT = 7
export GATE_SPAN = 50

# H-tree from the sinks' centre, built on the two root nets only
# Gated nets are left out of -clk_nets: each gate drives its registers
# directly. Leaves are buf_4 over at most 8 sinks, the kit's fanout limit
# (8 registers and their wire are about 45 fF, a 0.1 ns edge at slow). The
# branches use buf_2 to buf_8 and a buf_16 root. On the fitted Metal5 wire
# (0.44 ohm/um, 0.20 fF/um) a buf_8 keeps a 150 ps edge at slow over 600 um
# and a buf_16 over 800 um, so a repeater every 600 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_buffer sg13g2_buf_4 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 -distance_between_buffers 600 -clk_nets {core_clk axi_clk}

export MACRO_CLOCK_LEAD = 0.6
export FLOW_SDC = $(DESIGN_DIR)/flow.sdc
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.1
