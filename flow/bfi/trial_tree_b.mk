# Tree trial b: trial a, with the gated branches kept at the depth of the free
# tree and leaves of at most 30 um across. In run r10 the earliest registers
# are behind a clock gate at depth 17 and the latest at depth 19, and the
# latest leaf spans 100 um, whose routed wire takes 0.075 ns of its stage.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 30 -balance_levels
