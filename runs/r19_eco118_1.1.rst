Run r19: eco118 of release 1.1
==============================

Purpose: make ``eco118`` at 8.474 ns from the final base database of run
r18 by the scripted rounds, with the same constraints and ``[frozen]`` keep
list as release 1.0, and sign it off.

Flow of d20fb44 (rounds ``flow/bfi/eco118.tcl`` on ``flow/lib/round.tcl``),
sign-off configuration of 419f589 with the ECO size goal recomputed as 3% of
the base's 71,183 placed cells (at most 2,135) and the power goal of at most
64.2 mW; ``make signoff-eco118``, eight threads. The base database missed
8.474 ns by 0.275 ns at slow (own slack script, run r18), against +0.102 ns
for release 1.0's base; its worst path ends at
``u_input_writer.block_shift[0]`` in the input writer.

Rounds
------

::

  eco118_1   before: setup -0.275 ns, hold +0.050 ns (sign-off's parasitics of the base)
             after sizing +0.031, after buffering +0.105, after hold +0.105 ns
             cells added 3, resized 26, moved 15; 66 nets rerouted
             antenna: 1 pass, 3 violations, 6 diodes
  eco118     before: setup +0.008 ns, hold +0.051 ns (sign-off's parasitics of eco118_1)
             after sizing +0.134 ns
             cells resized 4, moved 1; 8 nets rerouted
             antenna: 1 pass, 4 violations, 16 diodes

The clock tree (1,073 buffers and 2,853 nets, the gates among their loads) is
``dont_touch`` in both rounds, and the new rounds' antenna loop stopped after
one pass each (release 1.0's rounds ran three).

Sign-off
--------

``signoff run signoff/bfi_eco118.toml --record``: **SIGNOFF PASS**, 30
passed (``frozen`` among them: logic, pins, pin order, outline and clock tree
unchanged since the base database); rebuilt, levels, faults and record have
nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run r11)
     - release 1.1 (run r19)
   * - power, workload, typical
     - 80.228 mW
     - 60.709 mW (goal at most 64.2)
   * - setup at slow, func
     - +0.172 ns
     - +0.155 ns
   * - hold at fast, func
     - +0.038 ns
     - +0.048 ns
   * - ECO size (added, resized, moved)
     - 1 of 2,224
     - 49 of 2,135 (3, 30, 16)
   * - IR drop
     - 0.116%
     - 0.112%

Power by group (``make -C flow -f power.mk power-table POWER_VARIANT=eco118``):

::

  group                    cells  internal mW  switching mW  total mW
  clock tree cells         2,579        9.582         7.681    17.263
  register clock pins      6,320        9.705                   9.705
  register data            6,320        5.866         1.924     7.790
  macros                      10       12.451         0.081    12.532
  combinational logic     62,309        3.585         9.815    13.400
  leakage                 71,218                                0.018
  total                   71,218       41.189        19.502    60.709

Release 1.0's ``eco118`` (rebuilt in run r16): tree 28.891, clock pins
17.574, register data 7.249, macros 12.533, logic 13.961, leakage 0.020,
total 80.228 mW.

Own checks
----------

``flow/measure.tcl`` with sign-off's parasitics: mean insertion 2.192 ns at
slow, macro leads 0.451 to 0.817 ns, ``axi_clk`` -0.045 ns; the spread is
0.578 ns against the plan's aim of 0.30 ns (the check fails on it, as on the
base). ``flow/slack.tcl`` at 8.474 ns:

::

  func 8.474 slow core_clk setup 0.155 ns at u_mf_multiplier.g_half[1].product_rr_high[22]$_DFF_PN0_/D
  func 8.474 slow macro_inputs setup 0.547 ns at u_spectra_b3.u_macro/A_BM[31]
  func 8.474 slow macro_reads setup 0.693 ns at u_spectra_a2.dout_q[32]$_DFFE_PN0P_/D
  func 8.474 slow clock_gates setup 0.401 ns at _225259__leaf_3/GATE, 1729 gates, 2 with a registered enable

Reset structure (6,320 flops) and scan shift through all 8 chains (25 of 25)
pass on the ``eco118`` netlist. The frozen macros and grid (``flow/check_frozen.tcl``) pass: 10 macros and 82,181 grid shapes unchanged against the base database, and the check fails on a moved macro, a cut strap and a missing database.
