# Tree trial a: repeaters on the tree's trunks every 200 um in place of 100.
# The deepest registers sit behind 7 to 9 single-load repeaters of 0.12 ns
# each (run r10, tree report), which set both the insertion delay and the
# difference in depth between branches.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export CTS_BUF_DISTANCE = 200
