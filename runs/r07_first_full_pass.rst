r07: first full pass
====================

RTL of d528ba5, flow and constraints of this record's commit, eight threads.
The outline of r06 was taken through the clock trees, routing, a repair on the
routed database and the GDS, and the whole sign-off ran on the result.

Clock trees
-----------

The tree stage built the register trees with the macro clocks taken off
``core_clk``; ``flow/bfi/cts_schedule.tcl`` then hung each ``A_CLK`` on a
nearby tree net, balanced ``axi_clk`` with four delay cells and repaired timing
with placement parasitics (setup -0.04 ns, hold +0.05 ns).
A first attempt picked tree nets up to 2.8 mm from the macros, whose wires
delayed the registers on those nets by up to 0.5 ns; the nets are now chosen
from measured arrivals within a reach that grows by 300 um a round.

Routing
-------

Global routing had no overflow (Metal2 41%, Metal3 43%) and 132 antenna diodes.
Its repair stalled for over ten minutes on one macro address pin and is now
skipped.
The first detailed route failed after 32 minutes, since the filler cells placed
before it left no site for the router's antenna diodes; fill now follows
routing.
The second reached 0 violations in 43 minutes, plus 12 diodes.

Repair on the routed database
-----------------------------

Sign-off's timing on the routed base (``-D variant=base``):

::

  setup/func/slow: -1.2635 ns, u_axi_regs.ctrl_enable to u_input_writer.buffer_head[29]; 106 endpoints
  hold/func/fast:  -0.0680 ns, u_input_writer.ovl_addr[6] to u_overlap.u_macro/A_ADDR[6]; 30 endpoints
  electrical: 65 slew and 32 capacitance misses at slow

The misses came from placement buffers (``buf_1`` on 300 fF) that the skipped
global-route repair had left.
``flow/bfi/eco.tcl`` read sign-off's SPEF, ran repair_design and repair_timing,
and routed 764 nets again (0 violations).

Whole sign-off on the repaired database
---------------------------------------

::

  PASS lock design bench size coverage structure crossings equiv placement antenna grid
       parasitics corners macros clocks exceptions constrained gatesim sdc power mutants
       routing rtl ir lvs
  OPEN slack: setup/func/slow -0.41359 ns, u_mf_multiplier.g_half[1].shifted_imag[2] to
       product_ii[27]; 8 endpoints, TNS -1.193 ns
       recovery/shift/slow -0.16871 ns, core_rst_n to RESET_B; 89 endpoints
  OPEN electrical: 33 slew misses at slow, 15 capacitance misses, A_DOUT loads to 68 fF
  power 77.1 mW, IR drop 0.14% (VDD)
  drc: still running at landing

Own checks on the repaired database
-----------------------------------

::

  reset structure: PASS (5,972 flops)
  scan shift: 25 passed, 0 failed, all 8 chains
  utilization 53.9% (standard cells 1.118 mm2, macros 1.501 mm2, core 4.858 mm2)
  core_clk slow insertion 2.352 to 3.013 ns (spread 0.661 ns), fast 1.035 to 1.380 ns
  axi_clk mean - core_clk mean: +0.372 ns slow, +0.113 ns fast
  A_CLK lead over the core_clk mean: 0.396 to 0.664 ns slow, 0.167 to 0.288 ns fast
  func 8.771 ns: core_clk setup -0.414, hold +0.039 (fast); axi_clk setup +3.660, hold +0.056 (fast)
  func 8.474 ns: core_clk setup -0.711, axi_clk setup +3.363; macro inputs -0.213, macro reads +0.961

The repair added hold buffers and resized leaf loads, which moved the tree
means apart: the measurement fails its own limits on the ``core_clk`` spread and
the ``axi_clk`` balance.
The remaining setup misses are the matched-filter 16x16 products in one cycle.
