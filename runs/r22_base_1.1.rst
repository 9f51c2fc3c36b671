Run r22: release 1.1 base, rounds again with the skew repair
============================================================

Purpose: clear run r18's one capacitance pin, bring the stricter antenna
copy to 0 markers, and repair the ``core_clk`` skew in the base rounds (run
r21, attempt 3), then sign the base off.

Flow of commits d2e76df to 2e06b76: the base database to GDS is run r18's
(placement to GDS unchanged, reused from the build folder); the rounds ran
again from it, eight threads, beside the clean rebuild of run r24. Rounds
``eco1`` and ``eco2`` run ``flow/bfi/eco.tcl``; ``repaired``, the final
base, runs ``flow/bfi/clock_fanout.tcl``. What changed in the rounds:

- ``flow/lib/split_long_nets.tcl`` also takes every standard-cell output
  within ``CAP_MARGIN`` (20%) of its capacitance limit with the round's
  extraction. r18's pin (``_179332_/Y``, an ``sg13g2_inv_1`` driving one
  load 412 um away) read 292 fF against 300 with ``eco1``'s extraction and
  306 fF after the second round's reroute; ``repair_design`` counted 62 such
  outputs on that database and mended none, since it plans its buffers with
  the estimated wire.
- ``flow/lib/round.tcl``: after each round's routing, ``repair_antennas
  -ratio_margin 15`` also gives diodes to nets within 15% of a layer's
  ratio (run r20's gates had single-layer ratios of 172 and 198.9).
- ``flow/lib/clock_balance.tcl`` in ``eco1`` and ``eco2`` (run r21).
- ``flow/bfi/clock_fanout.tcl``, the third round: the halving of gate copies
  in the rounds adds a load to the net that clocks each halved gate. A first
  whole run on the second round's database failed ``electrical`` on seven
  leaf nets with 9 to 14 gates (limit 8); the round gives each a copy of its
  buffer and routes 25 nets.

Rounds
------

From the rounds' logs (each round's own reading; nets that a round changes
are estimated until the next extraction):

::

  eco1   332 gates halved for their edge
         balance: 21 registers behind new leaves, 27 gates halved, 327 buffers made smaller,
           277 delay cells (2 macro clocks, 1 at the axi_clk root); spread 0.276 ns
         70 outputs near their capacitance limit, 73 nets split
         1,099 cells added, 4,607 nets routed again, 102 antenna diodes
           (77 for the ratio margin), 1 router antenna violation left for eco2
  eco2   14 gates halved for their edge
         balance: 30 gates halved, 22 buffers made smaller, 80 delay cells
           (6 macro clocks, 1 at the axi_clk root); spread 0.299 ns
         18 outputs near their capacitance limit, 18 nets split
         228 cells added, 1,108 nets routed again, 45 antenna diodes, 0 violations
  repaired  7 clock nets over the fanout limit, 7 buffer copies, 25 nets routed again,
         0 antenna diodes

Sign-off
--------

``make -k -j 1 signoff-run final-measure final-resets final-scan
final-slack`` (the whole run and the own checks that ``make signoff-base``
ends with):

::

  signoff run signoff/bfi.toml --record     SIGNOFF PASS bfi: 29 passed;
    not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run r10)
     - run r18
     - run r22
   * - power, workload, typical
     - 77.503 mW
     - 58.657 mW
     - 59.041 mW (goal at most 62.0)
   * - setup at slow, func
     - +0.468 ns
     - +0.022 ns
     - +0.074 ns
   * - hold, func (worst corner)
     - +0.051 ns
     - +0.050 ns
     - +0.009 ns (fast)
   * - electrical
     - pass
     - one pin at 306.1 fF of 300
     - pass
   * - clock arrival (sign-off, core_clk, slow)
     - 3.1 ns
     - 2.081 ns
     - 2.302 ns
   * - IR drop
     - 0.112%
     - 0.108%
     - 0.113%
   * - placed cells
     - 73,488
     - 71,183
     - 71,804

Power by group (``make -C flow -f power.mk power-table``):

::

  group                    cells  internal mW  switching mW  total mW
  clock tree cells         3,015        9.463         7.603    17.065
  register clock pins      6,320        9.376                   9.376
  register data            6,320        5.667         1.849     7.515
  macros                      10       12.028         0.078    12.106
  combinational logic     62,469        3.498         9.461    12.959
  leakage                 71,814                                0.018
  total                   71,814       40.032        18.991    59.041

  table total 59.041 mW, sign-off's power_mw 59.041 mW, difference -0.000 mW (-0.000%), limit 1%

The skew repair adds 0.39 mW to the tree (16.678 mW in r18): 1,788 clock
gates against 1,729, and the delay cells, less the buffers made smaller.

Clock trees
-----------

``flow/measure.tcl`` with sign-off's parasitics:

::

  second round (eco2) with its extraction:
  tree core_clk slow registers  6095 insertion min 2.240 mean 2.420 max 2.621 ns spread 0.381 ns

  final base (repaired):
  tree core_clk slow registers  6095 insertion min 2.170 mean 2.417 max 2.782 ns spread 0.612 ns
  FAIL core_clk spread 0.612 ns at slow above 0.30 ns
  tree axi_clk  slow registers   225 insertion min 2.347 mean 2.450 max 2.513 ns spread 0.166 ns
  trees slow axi_clk mean minus core_clk mean +0.033 ns
  macro leads at slow 0.543 (u_spectra_a3) to 0.809 ns (u_spectra_b3)
  tree core_clk typ  insertion min 1.391 mean 1.531 max 1.757 ns spread 0.366 ns
  tree core_clk fast insertion min 0.945 mean 1.023 max 1.165 ns spread 0.219 ns

The skew repair took the spread from 0.606 to 0.381 ns by the second
round's database, against its own reading of 0.299 ns: the nets that it
edits carry estimated parasitics until the reroute, and the reroute adds
0.08 to 0.11 ns. The fanout round then made it 0.612 ns: 29 registers
arrive after 2.60 ns, and the latest five leaves are ``g_unit[0].u_butterfly``'s
gate copies on ``clkbuf_leaf_196_core_clk``, one of the seven split nets, and
on its copy (2.742 to 2.782 ns). Why they became about 0.2 ns later was not
read path by path; the copies hang on the input nets of leaf buffers that
the skew repair had slowed, which is the likely cause. The spread aim is
missed after three attempts; the best figure with sign-off's extraction is
0.381 ns, on the second round's database. What limits it: the repair reads
estimates for what it edits, and halving gates under full leaf nets costs a
fanout repair that undoes part of it. A repair that halves no gate under a
full net, and a last balance after the fanout round, are the next steps.

The mean insertion (2.417 ns), the macro leads and the ``axi_clk`` balance
meet the plan's aims.

Clock gate enables (design review R17)
--------------------------------------

``make -C flow slack``: every one of the 1,788 gates meets its setup check,
worst ``_225259__leaf_8/GATE`` at +0.646 ns at 8.771 ns and +0.349 ns at
8.474 ns, above the flow's 0.1 ns margin.

::

  func 8.474 slow core_clk setup -0.223 ns at u_input_writer.block_shift[0]$_DFFE_PN0P_/D
  func 8.474 slow macro_inputs setup 0.124 ns at u_spectra_b2.u_macro/A_DIN[43]
  func 8.474 slow macro_reads setup 0.696 ns at u_spectra_a2.dout_q[32]$_DFFE_PN0P_/D
  func 8.474 slow clock_gates setup 0.349 ns at _225259__leaf_8/GATE, 1788 gates, 2 with a registered enable

Own checks
----------

Reset structure (6,320 flops) and scan shift through all 8 chains (25 of
25; the netlist with one chain cut fails as it must) pass; the slack script
passes; the clock measurement fails on the spread alone.

The ECO size goal of ``eco118`` is 3% of 71,804, 2,154
(``signoff/bfi_eco118.toml``).
