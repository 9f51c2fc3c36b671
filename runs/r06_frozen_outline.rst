r06: frozen outline
===================

Commit of this record, RTL of d528ba5, eight threads.
The outline was derived again from the cell area that r05 measured after scan
insertion and global placement (1.026 mm2 with 1.501 mm2 of macros, at 52%),
which gives a core of 3813.60 x 1273.86 um and a die of 3833.76 x 1296.54 um.
Synthesis was reused from r05, and the flow ran from the floorplan.
Placement took 12 minutes on four threads.

::

  instances 73766 buffers 9157 flops 5972 macros 10 cell_area_um2 1025931
  utilization 52.0%
  worst slack max -0.34
  tns max -0.68
  u_mf_multiplier.g_half[1].product_ir[31]$_DFF_PN0_/D   8.18   8.52  -0.34 (VIOLATED)

The worst path is the same matched-filter product as in r05, and it is 0.28 ns
worse after the wider placement.
It is inside the 5% that placement was to reach, and the timing repair after
the clock tree (r07) closes it.
Hold, routing overflow and DRC were not run at this stage.
