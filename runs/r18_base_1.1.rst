Run r18: base of release 1.1, rebuilt from synthesis with gating and the planned tree
====================================================================================

Purpose: rebuild the base with the clock gates chosen in run r16 and the tree
of the plan (runs r17), with the SRAM input antenna fix in the flow, and sign
it off at 8.771 ns.

Flow of commits 733521f to d20fb44, eight threads in the flow and in
sign-off, ``make signoff-base`` in the project's build folder. The first
pass of the tree stage named the AND gate that joins a cascaded gate's
enables like its net, which SPEF then read as a pin of that instance
(``1 of 70752 loaded nets have no or partial parasitics: _225257__enable``);
the gate was renamed and the base rebuilt from the tree stage. The first
look at the routed base with sign-off's clocks check found 578 register
clock pins over 150 ps at typical (worst 186.9 ps) behind single-strength
gate copies; the base rounds now halve every gate whose output edge is over
0.20 ns at slow (332 gates in the first round, 12 in the second), and the
rounds were run again.

Stages
------

::

  synthesis      45 gates added on 2,391 enable flops (50 with the RTL's five)
  tree stage     1,335 gate copies, 1 cascaded gate moved to the root, 502 enable buffers;
                 macro taps 0.115 ns from the 0.6 ns target at worst; axi_clk +0.079 ns
  global route   0 overflow; setup -0.88 ns before repair, +0.02 ns after; 144 antenna diodes
  round eco1     332 gates halved, 722 cells added, 62 antenna diodes after routing (2 passes)
  round repaired 12 gates halved, 58 cells added
  placed cells   71,183 (fill and macros aside; release 1.0: 73,488)

Sign-off
--------

``signoff run signoff/bfi.toml --record``: SIGNOFF FAIL, 28 passed,
``electrical`` failed on one pin:

::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _179332_/Y 306.1 fF (at most 300)

``_179332_`` is an ``sg13g2_inv_1`` with one load at the end of a long net.
The second round's repair read the first round's extraction; nothing after
the second round's reroute repairs. The row stands in signoff/pending; the
base is not signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run r10)
     - release 1.1 (run r18)
   * - power, workload, typical
     - 77.503 mW
     - 58.657 mW (goal at most 62.0)
   * - setup at slow, func
     - +0.468 ns
     - +0.022 ns
   * - hold at fast, func
     - +0.051 ns
     - +0.050 ns
   * - clock latency (sign-off)
     - 3.1 ns
     - 2.081 ns
   * - IR drop
     - 0.112%
     - 0.108%
   * - placed cells
     - 73,488
     - 71,183

Power by group (``make -C flow -f power.mk power-table``):

::

  group                    cells  internal mW  switching mW  total mW
  clock tree cells         2,579        9.256         7.422    16.678
  register clock pins      6,320        9.376                   9.376
  register data            6,320        5.667         1.861     7.528
  macros                      10       12.028         0.078    12.106
  combinational logic     62,284        3.463         9.489    12.952
  leakage                 71,193                                0.018
  total                   71,193       39.790        18.850    58.657

  table total 58.657 mW, sign-off's power_mw 58.657 mW, difference -0.000 mW (-0.000%), limit 1%

By unit (mW):

::

  unit                instances                        regs     tree clk pins reg data   macros    logic    total
  bfi_axi_regs        u_axi_regs                        219    0.356    0.066    0.002    0.000    0.002    0.426
  bfi_input_writer    u_input_writer                    292    0.923    0.784    0.070    0.000    0.070    1.849
  bfi_scheduler       u_scheduler                       715    2.114    1.850    0.648    0.000    0.398    5.011
  bfi_butterfly       g_unit[0].u_butterfly             753    2.006    1.932    2.357    0.000    3.733   10.030
  bfi_butterfly       g_unit[1].u_butterfly             817    2.390    2.088    2.338    0.000    3.708   10.526
  bfi_mf_multiplier   u_mf_multiplier                 1,720    4.050    1.915    0.725    0.000    1.367    8.063
  bfi_coef_fetch      u_coef_fetch                      472    1.088    0.075    0.221    0.000    0.074    1.459
  bfi_beam_reader     u_beam_reader                     679    1.490    0.177    0.543    0.000    0.261    2.472
  bfi_sram_512x64     u_overlap, u_coef, u_spectra_*    644    2.222    0.458    0.623   12.106    0.271   15.685
  bfi                 top level, reset synchronizers      9    0.038    0.030    0.000    0.000    3.067    3.136

The clock pins fell from 17.0 to 9.4 mW and the tree from 27.9 to 16.7 mW.
Of the tree, the 1,729 gate copies take 5.5 mW (sign-off's per-instance
power), 125 ``sg13g2_buf_16`` 3.3 mW. The tree misses its 12 mW aim.

Clock trees
-----------

``flow/measure.tcl`` with sign-off's parasitics (``make -C flow measure``):

::

  tree core_clk slow registers  6095 insertion min 1.832 mean 2.185 max 2.438 ns spread 0.606 ns
  FAIL core_clk spread 0.606 ns at slow above 0.30 ns
  tree axi_clk  slow registers   225 insertion min 2.049 mean 2.148 max 2.209 ns spread 0.159 ns
  trees slow axi_clk mean minus core_clk mean -0.038 ns
  macro leads at slow 0.447 (u_coef) to 0.816 ns (u_spectra_b0)
  tree core_clk typ  insertion min 1.152 mean 1.389 max 1.543 ns spread 0.391 ns
  tree core_clk fast insertion min 0.772 mean 0.935 max 1.040 ns spread 0.268 ns

The mean insertion (2.19 ns against 3.10), the macro leads and the
``axi_clk`` balance meet the plan's aims; the spread (0.606 ns against the
aim of 0.30 and release 1.0's 0.556) does not. The spread at the tree
stage was 0.516 ns; the gate copies' own stage delays (0.19 to 0.34 ns at
slow with one drive strength and 2 to 7 loads) and the H-tree's branches
are not balanced against each other by the builder. Not tried: sizing each
copy's group to one load, and a skew repair after the tree.

Clock gate enables (design review R17)
--------------------------------------

``make -C flow slack`` on the final base with sign-off's parasitics: every
one of the 1,729 gates meets its setup check at both periods, worst
``_225259__leaf_3/GATE`` at +0.688 ns at 8.771 ns and +0.391 ns at
8.474 ns, above the flow's 0.1 ns margin. The script counts only 2 gates
whose enable comes straight from a flop: the capture flops' ``read_q``
reaches its gate copies through the enable buffers that the tree stage
added, so the rest are judged by their slack.

::

  func 8.474 slow core_clk setup -0.275 ns at u_input_writer.block_shift[0]$_DFFE_PN0P_/D
  func 8.474 slow macro_inputs setup 0.123 ns at u_spectra_b2.u_macro/A_DIN[43]
  func 8.474 slow macro_reads setup 0.686 ns at u_spectra_a2.dout_q[32]$_DFFE_PN0P_/D
  func 8.474 slow clock_gates setup 0.391 ns at _225259__leaf_3/GATE, 1729 gates, 2 with a registered enable

Own checks
----------

``make signoff-base`` ran them after the whole run: reset structure
(``scripts/check_resets.py``, 6,320 flops) and scan shift through all 8
chains (25 of 25, and the bad netlist fails) pass,
the clock measurement fails on the spread as above, and the slack script
passes. Setup at 8.474 ns is 0.275 ns short before the ``eco118`` rounds,
where release 1.0's base had +0.102 ns.
