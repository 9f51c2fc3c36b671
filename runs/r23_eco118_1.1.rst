Run r23: release 1.1 ``eco118``, rounds from the rebuilt base
============================================================

Purpose: make ``eco118`` again from run r22's final base by the scripted
rounds at 8.474 ns (``flow/bfi/eco118.tcl``, the same constraints and
``[frozen]`` keep list), and sign it off.

``make signoff-eco118``, eight threads: the base's extraction, round
``eco118_1``, its extraction, round ``eco118``, the whole run and the own
checks.

First pass (commit 2e06b76)
---------------------------

The first round stopped on a net of the frozen clock tree that
``split_long_nets`` took as near its capacitance limit (``RSZ-3006``,
dont_touch); such nets are now left to the base. The pass then ended with
the whole run failing ``slack`` by 0.106 ns at
``u_input_writer.block_shift[0]`` (from ``u_input_writer.state[3]``,
24 levels). The own slack script, which reads sign-off's extraction as the
rounds do, gave that endpoint +0.059 ns on the first round's database; the
second round swapped pins on its path and read +0.083 ns, and sign-off read
-0.106 ns on the routed result. A pin swap moves two nets onto each other's
pins, so their extracted parasitics no longer fit and the round judges it on
the estimate. The rounds now make no pin swaps (commit 98c1259).

Second pass (commit 98c1259)
----------------------------

::

  base at 8.474 ns with its extraction   -0.460 ns (the round's reading; the own slack script -0.223 ns)
  eco118_1   4 outputs near their capacitance limit split; after sizing +0.002, after buffering +0.105,
             after hold +0.105 ns; 14 cells added, 29 resized, 20 moved; 88 nets routed again,
             6 antenna diodes
  eco118     with eco118_1's extraction +0.083 ns; after sizing +0.134 ns; 59 hold buffers;
             59 cells added, 2 resized, 1 moved; 122 nets routed again, 21 antenna diodes

::

  signoff run signoff/bfi_eco118.toml --record    SIGNOFF PASS bfi-eco118: 30 passed;
    not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run r11)
     - run r19
     - run r23
   * - power, workload, typical
     - 80.228 mW
     - 60.709 mW
     - 61.141 mW (goal at most 64.2)
   * - setup at slow, func, 8.474 ns
     - +0.172 ns
     - +0.155 ns
     - +0.146 ns
   * - hold, func (fast)
     - +0.038 ns
     - +0.048 ns
     - +0.046 ns
   * - ECO cells (added, resized, moved)
     - 1
     - 49
     - 125 (73, 31, 21) of 2,154
   * - placed cells
     - 73,493
     - 71,208
     - 71,904
   * - clock-pin slew at typical
     - met
     - 134.3 ps
     - 138.1 ps
   * - IR drop
     - 0.116%
     - 0.112%
     - 0.117%

``frozen`` passes: logic, pins, pin order, outline and clock tree as in the
base database.

Power by group (``make -C flow -f power.mk power-table POWER_VARIANT=eco118``):

::

  group                    cells  internal mW  switching mW  total mW
  clock tree cells         3,015        9.796         7.882    17.679
  register clock pins      6,320        9.706                   9.706
  register data            6,320        5.866         1.908     7.774
  macros                      10       12.451         0.082    12.533
  combinational logic     62,569        3.637         9.795    13.432
  leakage                 71,914                                0.018
  total                   71,914       41.456        19.668    61.141

  table total 61.141 mW, sign-off's power_mw 61.141 mW, difference -0.000 mW (-0.000%), limit 1%

Own checks
----------

Reset structure (6,320 flops), scan shift through all 8 chains (25 of 25),
the slack script (+0.146 ns at 8.474 ns; every one of 1,788 gate enables
met, worst +0.663 ns at 8.771 ns) and ``flow/check_frozen.tcl`` (10 macros
and 82,181 grid shapes as in the base; its bad cases fail) pass. The clock
measurement fails on the spread alone:

::

  tree core_clk slow registers  6095 insertion min 2.205 mean 2.438 max 2.808 ns spread 0.603 ns
  tree axi_clk  slow registers   225 insertion min 2.347 mean 2.452 max 2.517 ns spread 0.169 ns
  trees slow axi_clk mean minus core_clk mean +0.014 ns
  macro leads at slow 0.524 (u_spectra_a3) to 0.804 ns (u_spectra_b3)
  tree core_clk typ  insertion min 1.390 mean 1.552 max 1.783 ns spread 0.393 ns
  tree core_clk fast insertion min 0.935 mean 1.041 max 1.187 ns spread 0.252 ns
