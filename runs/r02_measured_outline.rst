r02: placement on the measured outline
======================================

Commit a24c702 (RTL) with the flow of ed2e280 (die 3775.20 x 1273.86 um),
four threads, global placement with timing at the slow and fast corners.
Timing was read on ``3_3_place_gp.odb`` with the slow Liberty, the ``func``
constraints and placement parasitics, with ideal clocks.

::

  worst slack max -0.72
  tns max -27.58
  g_unit[1].u_butterfly.front_operand_imag[1]$_DFF_PN0_/D   8.19   8.91  -0.72 (VIOLATED)
  g_unit[0].u_butterfly.round_b[19]$_DFF_PN0_/D             8.09   8.69  -0.60 (VIOLATED)

Every failing endpoint was in the butterflies.
The front-stage path started at the register that picks the first or second
butterfly of a slot: it fed about 200 mux selects through a chain of five
``buf_1`` (1.7 ns) before the read-side shift, an 18-bit difference that ABC had
mapped as a ripple chain (4.4 ns) and the saturation.
The rounding-stage path chained the round15 constant, the saturation and the
DIT sum in one cycle.

The fix was made in the RTL, keeping the butterfly's nine-cycle path: each
slot's butterflies are arranged when the slot arrives and leave a queue from
its first entry, so no select stands before the adders, and the rounding
constant is added with the products one stage earlier (run r04).

The macro read path (``A_CLK`` to ``A_DOUT`` to the capture flop) had 1.07 ns of
slack at 8.771 ns with ideal clocks, about 0.78 ns at 8.474 ns.
