Run r26: release 1.2, ``make signoff`` from a clean checkout
============================================================

Purpose: lay out the base again with the repaired RTL and the timed clear
arcs, make ``eco118`` from it by its rounds, and judge both revisions in one
clean run, as the definition of a signed-off design asks.

A clean clone of commit c64be92 in a folder of its own with an empty build
folder, run as ``make signoff`` on the 15 cores of this machine, eight threads
in the flow and in each sign-off run (the Makefile pins them). Started 01:39.
At 02:50 the first base round stopped (``split_long_nets: scan_out[3] has no
driver or no load``: the port's output buffer, 2,309 um from the port, drove
only the port and sat near its capacitance limit). Commit c5fc342 counts an
output port as a load; the clone was moved to it and ``make signoff`` started
again in the same folder. The base stages to GDS have the same inputs at both
commits, so they were taken as built and the run went on from the first
round: this run is therefore not one command from an empty folder.

Earlier starts
--------------

Two starts were stopped and their findings put into the flow before this one.

* Commit abdde38 (clear arcs on in every stage): timing-driven global
  placement read every path behind a clear arc as critical, since the reset
  nets are not buffered for timing before the tree, and kept 34,468
  rebuffering cells (+31% area). The placement's utilization was 56.7%
  against the plan's 52 +- 3% (``make -C flow check-plan`` in CI). The start
  was stopped in the first round. With the clear arcs off until the tree
  stage (72a94df) the same placement adds 8.1%, as release 1.1's did (7.4%).
* Commit 72a94df (one cycle on every clear-arc path): at the tree stage the
  worst path ran from ``u_core_reset_sync`` through the reset tree (3.3 ns
  from the synchronizer's clock pin) and the clear arc of
  ``g_unit[1].u_butterfly.select_shift[0]`` into the butterfly datapath,
  -3.31 ns, with 2,000 clear-arc endpoints under 0.5 ns. The reset tree is
  3.3 ns longer than a flop's clock-to-output, so every functional path with
  less slack from a reset flop fails, which no repair reaches. Such an
  endpoint is itself held cleared at the edge after the launch, so
  commit c64be92 gives paths to registers of the same reset two cycles and
  keeps one cycle to macro pins, ports, the other domain and the event
  toggles. On that start's tree-stage database the worst clear-arc path was
  then -0.53 ns (``beam_data[32]``, before repair), and on this run's it is
  +0.069 ns after the tree stage's repair.

Stages and wall-clock time
--------------------------

From the file times of the clone's build folder:

::

  base: synthesis to global placement                      6 min   01:39 to 01:45
  base: tree stage and its repair                           7 min   to 01:52
  base: global and detailed routing, final, GDS            40 min   to 02:32
  base: parasitics, first round (stopped at 02:50, again
        from 02:51 after c5fc342), its GDS                 57 min   to 03:29
  base: parasitics, second round, its GDS                  25 min   to 03:54
  base: clock fanout round (repaired), its GDS             12 min   to 04:06
  base: whole sign-off (--record)                          27 min   to 04:33
  base: own checks (measure, resets, scan, slack)           7 min   stopped at 04:40

The run was stopped at 04:40 to land, in the own slack report's last corner
and before ``eco118``'s rounds began, so ``eco118`` of release 1.2 was not
built. ``make -C flow slack`` was then run again by hand on the same database
(below).

Rounds
------

::

  eco1      setup -0.50 ns, hold -0.09 ns before (round's own reading with the base's extraction)
            357 gates halved for their edge
            balance: 13 registers behind new leaves, 30 gates halved, 369 buffers made smaller,
              608 delay cells; spread 0.295 ns, mean 2.574 ns (round's estimate)
            60 nets split (58 outputs near their capacitance limit, scan_out[3] among them)
            1,528 cells added, 5,936 nets routed again
  eco2      setup -2.07 ns before (the flow's view: scan_en, left free there, into clock gate
              enables; in the sign-off modes scan_en is constant); 9 gates halved
            balance: 27 gates halved, 11 buffers made smaller, 289 delay cells;
              mean 2.772 ns (round's estimate)
            447 cells added, 2,513 nets routed again
  repaired  6 clock nets over the fanout limit, 6 buffer copies, 32 nets routed again

Sign-off
--------

::

  signoff run signoff/bfi.toml --record     SIGNOFF FAIL bfi: 26 passed; failed: slack, clocks
    fail hold/func/slow_1p08V_125C: -0.159 ns, u_overlap.dout_q[62]/Q to
      u_input_writer.buffer_head[57]/SCD; 6 of 15762 endpoints miss (also typ -0.077, fast -0.039,
      and the same in shift)
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.681 ns (at most 0.5),
      u_spectra_a0.dout_q[0]/CLK at 3.322 ns, mean 2.641 ns
  signoff run signoff/bfi.toml --release    SIGNOFF FAIL bfi: 27 passed; failed: slack, clocks
    (same database, started 04:06 beside the whole run)

Every other check passes: design, bench (16 items), coverage, mutants (90%
and 95%), equivalence and the final netlist against the RTL, structure,
crossings, exceptions (17, 4 multicycle paths), placement, macros, grid,
routing, antenna, electrical, power, IR, DRC, LVS and the goals. Sign-off
times the clear arcs: its worst output setup path at slow runs from
``u_core_reset_sync.stage[2]`` through a clear arc to ``beam_data[32]``
(+0.188 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - run r22 (1.1)
     - run r26
   * - power, workload, typical
     - 59.041 mW
     - 60.848 mW (goal at most 62.0)
   * - setup at slow, func
     - +0.074 ns
     - +0.006 ns
   * - hold, func (worst corner)
     - +0.009 ns (fast)
     - -0.159 ns (slow), 6 scan inputs
   * - clock-pin slew at typical
     - 131.9 ps
     - 135.8 ps
   * - IR drop
     - 0.113%
     - 0.084%
   * - placed standard-cell area
     - 1.077 mm2
     - 1.084 mm2
   * - placed cells (power table)
     - 71,814
     - 72,380

Own checks
----------

* ``scripts/check_resets.py`` on the final netlist: PASS, the two event
  toggles on the AXI synchronizer.
* Scan shift through the 8 chains of the final netlist: 25 passed, 0 failed;
  the bad case fails as it must.
* ``flow/measure.tcl`` with sign-off's parasitics: FAIL on the spread.

::

  tree core_clk slow registers  6096 insertion min 2.534 mean 2.773 max 3.496 ns spread 0.962 ns
  FAIL core_clk spread 0.962 ns at slow above 0.30 ns
  tree axi_clk  slow registers   222 insertion min 2.650 mean 2.762 max 2.837 ns spread 0.187 ns
  trees slow axi_clk mean minus core_clk mean -0.011 ns
  macro leads at slow 0.616 (u_spectra_b0) to 0.855 ns (u_spectra_b1)
  tree core_clk typ  insertion min 1.630 mean 1.762 max 2.168 ns spread 0.538 ns
  tree core_clk fast insertion min 1.077 mean 1.182 max 1.399 ns spread 0.322 ns

The tree is later and wider than release 1.1's (mean 2.417, spread 0.612
ns): the first round's skew repair added 608 delay cells against 277 in run
r22 and the second 289 against 80, so the rounds' own estimate of the mean
rose from 2.574 to 2.772 ns, and the latest registers (3.3 to 3.5 ns) include
the port register behind sign-off's ``clocks`` failure. Why the repair slowed
so many leaves in this layout was not read further; the plan's mean aim of
2.5 ns is missed as well, which the measurement does not judge.

* ``make -C flow slack`` (run again by hand after the stop, same database and
  parasitics), the clear-arc lines and the worst per clock at slow:

::

  func 8.771 slow core_clk setup -0.039 ns at _223399__leaf_9/GATE
  func 8.771 slow core_clk hold -0.159 ns at u_input_writer.buffer_head[57]$_DFFE_PN0P_/SCD
  func 8.771 slow reset_clear setup 0.100 ns at u_spectra_b1.u_macro/A_DIN[16]
  func 8.771 slow reset_clear hold 1.050 ns at u_axi_regs.coef_wdata_lo[7]$_DFFE_PN0P_/D
  func 8.474 slow reset_clear setup -0.197 ns at u_spectra_b1.u_macro/A_DIN[16]
  shift 40 slow reset_clear setup 0.127 ns at g_unit[0].u_butterfly.queue_b[6]$_DFF_PN0_/D
  func 8.771 fast reset_clear setup 2.901 ns at beam_data[32]
  func 8.771 fast reset_clear hold 0.395 ns at u_axi_regs.coef_wdata_lo[7]$_DFFE_PN0P_/D
  shift 40 fast reset_clear setup 1.934 ns at s_axi_rdata[10]
  func 8.771 slow clock_gates setup -0.039 ns at _223399__leaf_9/GATE, 1793 gates, 8 with a registered enable

  58 lines, as the target counts

The own report's -0.039 ns at a gate enable is the path from ``beam_ready``,
which plain OpenSTA gives no reconvergence credit (sign-off: +0.006 ns). The
clear-arc paths meet at 8.771 ns in both modes at both corners; at 8.474 ns
the worst (a macro data pin) is -0.197 ns before any ``eco118`` round.

Power by group (``make -C flow -f power.mk power-table``):

::

  group                    cells  internal mW  switching mW  total mW
  clock tree cells         3,540       10.917         8.042    18.959
  register clock pins      6,318        9.366                   9.366
  register data            6,318        5.674         1.754     7.428
  macros                      10       12.028         0.074    12.102
  combinational logic     62,512        3.562         9.413    12.975
  leakage                 72,380                                0.018
  total                   72,380       41.547        19.283    60.848

  table total 60.848 mW, sign-off's power_mw 60.848 mW, difference -0.000 mW (-0.000%), limit 1%

The tree takes 1.9 mW more than in run r22 (17.065 mW): 3,540 tree cells
against 3,015, the skew repair's delay cells among them.

Causes and next steps
---------------------

* Hold: the six scan inputs miss after the clock fanout round, which repairs
  no timing and comes after the last hold repair (release 1.1's base kept
  +0.009 ns). The third round needs its own hold repair.
* Port skew and spread: the skew repair's delay cells. A repair that stops
  slowing leaves once the mean passes its aim is the next attempt.
* ``eco118`` of release 1.2 was not built.

Not run: ``make views``, the antenna decks and the kit's extra DRC groups
on this GDS.
