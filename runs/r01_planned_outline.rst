r01: first placement on the planned outline
===========================================

The first synthesis of the full RTL (engine of commit 6e0ca3b, flow settings
as committed in ed2e280 with the planned die of 3500.16 x 1183.14 um) was taken
through global placement with the planned outline.
The outline came from the plan's estimate of 0.6 mm2 of standard cells.

Synthesis gave 130,163 cells, of which 67,274 are the buffers that ABC leaves
and the floorplan step removes, so 62,879 logic cells and 5,974 flops.
After scan replacement the standard cells cover 0.948 mm2, not 0.6 mm2.

::

  FAIL: utilization is 62.7%, planned 52.0%
  [WARNING GPL-0324] Divergence detected ... reverted to its snapshot at 0.205 overflow

The outline was recomputed from the measured area at 52% and about 3:1, as
the flow's setup derives it (doc/integration.rst, Floorplan): core 3755.04 x
1251.18 um, die 3775.20 x 1273.86 um.
Nothing else was judged on this run.
