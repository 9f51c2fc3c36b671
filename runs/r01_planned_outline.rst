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

With ``BUTTERFLY_UNITS`` set to 1 (synthesis only, on the RTL of commit
d528ba5) synthesis gives 53,880 logic cells and 5,485 flops
(111,937 with the buffers).
One unit is nearer the planned 31,000 instances, but its schedule takes 42,806
cycles a block against the 24,000 required, so the parameter stays at 2.
Both are far from the plan's size because the 20 16 x 16 multipliers and their
pipelines (12 in the matched filter, 4 in each butterfly unit) are about 79%
of the logic, as separate syntheses of each unit show.

The outline was recomputed from the measured area at 52% and about 3:1, as
the flow's setup derives it (doc/integration.rst, Floorplan): core 3755.04 x
1251.18 um, die 3775.20 x 1273.86 um.
Nothing else was judged on this run.
